# Icarus simulations of the final netlist: scan shift and the four-state reset check
# Usage: tclsh scripts/netlist_sim.tcl scan_shift|reset_x NETLIST MODELS REPORT

if {$argc != 4} {
  puts stderr "usage: tclsh netlist_sim.tcl scan_shift|reset_x NETLIST MODELS REPORT"
  exit 2
}
lassign $argv test netlist models report_file
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set work_dir [file dirname [file normalize $report_file]]
file mkdir $work_dir
set log_file $work_dir/$test.log

set report [open $report_file w]
set failures 0
proc result {status name value limit} {
  set line "$status $name $value $limit"
  puts $line
  puts $::report $line
  if {$status eq "FAIL"} { incr ::failures }
}
proc finish {} {
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

foreach {name path} [list netlist $netlist models $models] {
  if {![file exists $path]} {
    result FAIL $name missing $path
    finish
  }
}

# Test setup
# The scan bench needs the number of scan flops, which it holds the chain
# lengths to. The reset bench is the RTL's own, with scan_out watched beside
# it.
switch $test {
  scan_shift {
    set flops 0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*SDFH\w+_ASAP7_75t_\w+\s} $line]} { incr flops }
    }
    close $channel
    if {$flops == 0} {
      result FAIL scan_flops 0 >0
      finish
    }
    set tops {scan_shift_tb}
    set sources {tb/scan_shift_tb.sv}
    set plusargs [list +flops=$flops]
    set required {}
    for {set chain 0} {$chain < 16} {incr chain} {
      lappend required scan_chain_$chain
    }
    lappend required scan_flops scan_out_gated scan_shift
    set time_limit 900
  }
  reset_x {
    set tops {reset_x_tb reset_x_scan_monitor}
    set sources {tb/reset_x_tb.sv tb/reset_x_scan_monitor.sv}
    set plusargs {}
    set required {reset_x_control_outputs_unknown reset_x_scan_out_unknown}
    set time_limit 600
  }
  default {
    puts stderr "netlist_sim: unknown test $test"
    exit 2
  }
}

# Compile
set top_options [concat {*}[lmap top $tops { list -s $top }]]
set sources [lmap source $sources { file join $project_dir $source }]
lappend sources $netlist $models $project_dir/tb/models/fakeram_256x128.sv
if {[catch {exec iverilog -g2012 {*}$top_options -o $work_dir/$test.vvp {*}$sources >& $log_file}]} {
  result FAIL ${test}_compile error $log_file
  finish
}

# Run
# Every line of the run must be one that this script knows, so a message
# from the simulator that nobody reads cannot pass.
set start [clock seconds]
set status [catch {exec timeout $time_limit vvp -n $work_dir/$test.vvp {*}$plusargs 2>@1} output]
set channel [open $log_file a]
puts $channel $output
close $channel
file delete $work_dir/$test.vvp
if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
  result FAIL ${test}_run timeout ${time_limit}s
}
set seen {}
set unparsed {}
foreach line [split $output \n] {
  if {[regexp {^(PASS|FAIL|INFO) (\S+) (\S+) (\S+)$} $line -> verdict name value limit]} {
    result $verdict $name $value $limit
    dict set seen $name 1
  } elseif {$test eq "reset_x" && [regexp {^PASS: control outputs known in (\d+) samples after reset$} $line -> samples]} {
    result INFO reset_x_control_outputs_samples $samples -
    result PASS reset_x_control_outputs_unknown 0 0
    dict set seen reset_x_control_outputs_unknown 1
  } elseif {$test eq "reset_x" && [regexp {^FAIL: (\d+) unknown samples of (\d+) after reset$} $line -> unknowns samples]} {
    result INFO reset_x_control_outputs_samples $samples -
    result FAIL reset_x_control_outputs_unknown $unknowns 0
    dict set seen reset_x_control_outputs_unknown 1
  } elseif {$test eq "reset_x" && [regexp {^[\d.]+: (fft_ready|reg_ack|scan_out)\M} $line]} {
    continue
  } elseif {$test eq "reset_x" && [regexp {^FATAL: .*reset_x_tb\.sv:\d+: *$|^\s*Time: \d+\s+Scope: reset_x_tb$} $line]} {
    continue
  } elseif {$status && $line eq "child process exited abnormally"} {
    continue
  } elseif {$test eq "reset_x" && [regexp {reset_x_tb\.sv:\d+: \$finish called at \d+ \(1ps\)$} $line]} {
    continue
  } elseif {$line ne ""} {
    lappend unparsed $line
  }
}
foreach line [lrange $unparsed 0 4] {
  puts "unparsed: $line"
}
if {[llength $unparsed]} {
  result FAIL ${test}_output [llength $unparsed] 0_unparsed_lines
}
if {$status && !$failures} {
  result FAIL ${test}_run exit [lindex $::errorCode 0]
}
foreach name $required {
  if {![dict exists $seen $name]} {
    result FAIL $name missing reported
  }
}
result INFO ${test}_seconds [expr {[clock seconds] - $start}] -
finish
