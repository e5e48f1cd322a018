# The routed block's own port margins at one corner, the reference of the model check
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] handoff_margins.tcl]

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set reference_file $::env(CHECK_REFERENCE)

# One corner only, as the model was written
load_libraries [list $corner]
read_db $database
read_spef $parasitics
read_sdc $project_dir/constraints/soc_model.sdc
# An input delay on one clock also reaches the other clock's registers. Those
# paths are filtered out by clock, so their missing common period is no concern.
suppress_message STA 1010

set inputs [signal_ports input]
set outputs [signal_ports output]
set margins [port_margins $inputs $outputs]

file mkdir [file dirname $reference_file]
set out [open $reference_file w]
dict for {key value} $margins {
  puts $out [format "%s %s %s %.3f" {*}$key $value]
}
close $out
puts "[dict size $margins] margins of [llength $inputs] inputs and [llength $outputs] outputs at $corner"

# Wrapper of the model, one instance with each port on a top port of its name
set buses {}
foreach port [concat $inputs $outputs clk cfg_clk] {
  set direction [expr {$port in $outputs ? "output" : "input"}]
  if {[regexp {^(.+)\[([0-9]+)\]$} $port -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $port {}
    dict set directions $port $direction
  }
}
set wrapper [open [file rootname $reference_file].v w]
puts $wrapper "module eddy_dfs_wrapper ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $wrapper "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $buses] { string cat ".$name" "($name)" }]
puts $wrapper "  eddy_dfs u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
