# Timing model of one corner against the routed block's own margins at its ports (sta)
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/handoff_margins.tcl

set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)
set reference_file $::env(CHECK_REFERENCE)
set report_file $::env(CHECK_REPORT)

# Tolerance
# Both sides leave the outputs without external load, so the model's tables
# are read where write_timing_model measured them. The tolerance is the one
# that the sign-off command allows a rebuilt Liberty view.
set tolerance_ps 0.5
# The resets are bounded by set_max_delay -ignore_clock_latency, which the
# model turns into a setup arc of another meaning, so they are not compared.
set unclocked {rst_n cfg_rst_n}

file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0
proc result {status name value limit} {
  set line [format "%s %s %s %s" $status $name $value $limit]
  puts $line
  puts $::report $line
  if {$status eq "FAIL"} { incr ::failures }
}
proc finish {} {
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

foreach {what file} [list model $model reference $reference_file wrapper [file rootname $reference_file].v] {
  if {![file exists $file]} {
    result FAIL ${what}_missing $file -
    finish
  }
}

# Reference
set reference {}
set in [open $reference_file]
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+) (clk|cfg_clk) (setup|hold|output) (-?[0-9.]+)$} $line -> port clock check value]} {
    result FAIL reference_unparsed [string map {" " _} $line] -
    finish
  }
  dict set reference [list $port $clock $check] $value
}
close $in
if {![dict size $reference]} {
  result FAIL reference_empty $reference_file -
  finish
}

# Model in its wrapper
# A model that can't be read or linked fails here. A port that it lacks only
# warns at the link and shows below as a missing margin.
if {[catch {
  read_liberty $model
  read_verilog [file rootname $reference_file].v
  link_design eddy_dfs_wrapper
} message]} {
  result FAIL model_unreadable [string map {" " _} [lindex [split $message \n] 0]] -
  finish
}
read_sdc $script_dir/../constraints/soc_model.sdc
suppress_msg 1010
set margins [port_margins [signal_ports input] [signal_ports output]]

# Comparison
set agreeing 0
set expected 0
set worst 0.0
set worst_key -
dict for {key block_value} $reference {
  lassign $key port clock check
  if {$port in $unclocked} continue
  incr expected
  set name [join [list model $corner $port $clock $check] _]
  if {![dict exists $margins $key]} {
    result FAIL $name missing [format %.1f $block_value]
    continue
  }
  set difference [expr {[dict get $margins $key] - $block_value}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance_ps} {
    result FAIL $name [format %.1f [dict get $margins $key]] [format "%.1f+-%.1f" $block_value $tolerance_ps]
  } else {
    incr agreeing
  }
}
dict for {key model_value} $margins {
  if {[lindex $key 0] in $unclocked || [dict exists $reference $key]} continue
  result FAIL [join [concat model $corner $key] _] [format %.1f $model_value] not_in_block
}
foreach port $unclocked {
  result INFO model_${corner}_${port} not_compared set_max_delay
}
result [expr {$failures ? "FAIL" : "PASS"}] model_${corner}_arcs $agreeing $expected
result INFO model_${corner}_worst_difference_ps [format %.3f $worst] [join $worst_key _]
finish
