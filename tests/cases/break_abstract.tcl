# Bad inputs for the abstract check: the hand-off LEF without the rpt_valid
# pin, and the same LEF with its outline one site wider.
lassign $argv lef_file out_dir
set in [open $lef_file]
set text [read $in]
close $in
file mkdir $out_dir

set start [string first "  PIN rpt_valid\n" $text]
set end [string first "  END rpt_valid\n" $text]
if {$start < 0 || $end < 0} { error "no pin rpt_valid in $lef_file" }
set out [open $out_dir/no_rpt_valid.lef w]
puts -nonewline $out [string replace $text $start [expr {$end + [string length "  END rpt_valid\n"] - 1}]]
close $out

if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text size width height]} { error "no SIZE in $lef_file" }
set out [open $out_dir/wide_outline.lef w]
puts -nonewline $out [string map [list $size [format "SIZE %.3f BY %s ;" [expr {$width + 0.054}] $height]] $text]
close $out
