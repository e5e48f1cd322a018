# Clock trees and post-tree repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint 5_place
set block [ord::get_db_block]
set_dont_use $dont_use

# The tree is LVT, as are the flops.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_pin clk
set macro_clock_source u_addr_gate.u_icg
set macro_clock_buffer BUFx4_ASAP7_75t_L

# Clock nets are estimated on M5, where the router puts the trunks. The
# platform's default clock RC is close to three times M5's resistance and
# would make the tree builder over-buffer.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would put the eight macros on a tree of their own, with
# an insertion delay unrelated to their pin registers. They leave the clock
# net while the tree is built and join it afterwards, one level above their
# pin registers.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  [$inst findITerm $macro_clock_pin] disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Each macro takes its clock from the net that feeds its address clock gate,
# through a buffer of its own beside the clock pin so that the leaf net does
# not carry the wire to the macro. The gate and the buffers below it put the
# pin registers behind the macro by the offset that the SRAM's input hold
# needs.
foreach inst $macros {
  set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
  set gate [$block findInst $wrapper.$macro_clock_source]
  if {$gate eq "NULL"} {
    utl::error FLW 40 "no clock gate $wrapper.$macro_clock_source for [$inst getName]"
  }
  set pin [$inst findITerm $macro_clock_pin]
  $pin connect [[$gate findITerm CLK] getNet]
  lassign [$pin getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $macro_clock_buffer -net [[$pin getNet] getName] \
    -load_pins [list [$inst getName]/$macro_clock_pin] \
    -location [list [expr {double($x) / $dbu - 3.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${wrapper}.macro_clock_buffer -net_name ${wrapper}.macro_clock
}
utl::info FLW 41 "[llength $macros] macro clock pins joined the register tree"

# Legalize the tree
global_connect
detailed_placement

# Port budgets now count from the built tree, so the constraints are read
# again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Tree figures
# Latencies are the registers' mean of early and late arrival, as the port
# budgets take them.
proc report_tree {file} {
  utl::redirectFileBegin $file
  foreach corner {slow fast} {
    puts "scene $corner"
    report_clock_skew -setup -scenes $corner -digits 1
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock registers} $latencies {
    foreach corner {slow fast} {
      set times [lsort -real [lmap {pin corners} $registers { expr {[dict get $corners $corner] * 1e12} }]]
      set count [llength $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
      puts [format "%-8s %-5s registers %5d  min %6.1f  p5 %6.1f  mean %6.1f  p95 %6.1f  max %6.1f ps" \
        $clock $corner $count [lindex $times 0] [lindex $times [expr {$count / 20}]] $mean \
        [lindex $times [expr {$count * 19 / 20}]] [lindex $times end]]
    }
  }
  utl::redirectFileEnd
}

# Macro clock offset
# The offset is the mean arrival at a macro's pin registers less its own,
# at each corner.
proc report_macro_offsets {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-34s %4s %8s %8s" macro pins slow fast]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
    set pins {}
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {[string match $wrapper.* $name] && ![string match [$inst getName]/* $name]} { lappend pins $pin }
    }
    set line [format "%-34s %4d" $wrapper [llength $pins]]
    foreach corner {slow fast} {
      set macro_time [pin_arrival [get_pins [$inst getName]/$::macro_clock_pin] $corner]
      set times [lmap pin $pins { pin_arrival $pin $corner }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      append line [format " %8.1f" [expr {$mean - $macro_time}]]
    }
    puts $out $line
  }
  close $out
}

proc pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach {clock corners} $times {
    if {$clock eq "clk"} { return [expr {[dict get $corners $corner] * 1e12}] }
  }
  utl::error FLW 42 "no clk arrival at [get_full_name $pin]"
}

report_tree $report_dir/cts_tree_before_repair.rpt

# Repair
set setup_margin 0
set tns_end_percent 100
set hold_margin 5
set hold_buffer_percent 15
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The shift paths are timed here as well: scan_en and the chain inputs are
# freed from case analysis, so the flop-to-flop SI paths get hold repair
# like any other. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
# The hold buffers of the kit are freed for this step alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
read_constraints
estimate_parasitics -placement

# Reports
report_tree $report_dir/cts_tree.rpt
report_macro_offsets $report_dir/cts_macro_offset.rpt
utl::redirectFileBegin $report_dir/cts_summary.rpt
report_slack_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/cts_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/cts_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report_dir/cts_hold.rpt

write_checkpoint 6_cts
