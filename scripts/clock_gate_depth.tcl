# Depth of each gated clk branch: arrival at the gate and below it
# Prints, for every clock gate and for the ungated flops, the flop count, the
# arrival at the gate's clock pin and output, the earliest and latest flop,
# the delay from the gate's output to its latest flop, the buffer levels
# below the gate and the delay buffers ahead of it, at SS without derates.
# Without a SPEF the clock wires are estimated on M5, as the tree stage does.
# CHECK_PATH names instances whose clock path is printed cell by cell.
#   CHECK_DB=... [CHECK_SPEF=...] [CHECK_PATH=...] openroad -no_init -exit scripts/clock_gate_depth.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

load_libraries {slow fast}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set clock_tree_built 1
read_constraints
set_parasitic_layers
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(CHECK_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
unset_timing_derate

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Flops by gate
set by_gate {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  set levels 0
  set gate ungated
  while {[set driver [driver_of $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    incr levels
    set net [[$driver findITerm A] getNet]
  }
  dict lappend by_gate $gate [list [get_property $pin arrival_max_rise] $levels]
}

# Table
set rows {}
dict for {gate entries} $by_gate {
  set times [lmap entry $entries { lindex $entry 0 }]
  set levels [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
  set latest [tcl::mathfunc::max {*}$times]
  if {$gate eq "ungated"} {
    lappend rows [list [llength $times] - - [tcl::mathfunc::min {*}$times] $latest - $levels - $gate]
    continue
  }
  set inst [$block findInst $gate]
  set gate_in [get_property [get_pins $gate/CLK] arrival_max_rise]
  set gate_out [get_property [get_pins $gate/GCLK] arrival_max_rise]
  set delays 0
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    if {[regexp {delaybuf|balance} [$driver getName]]} { incr delays }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  lappend rows [list [llength $times] $gate_in $gate_out [tcl::mathfunc::min {*}$times] $latest \
    [expr {$latest - $gate_out}] $levels $delays $gate]
}
puts [format "%6s %8s %8s %8s %8s %8s %6s %6s  %s" flops gate_in gate_out earliest latest below levels delays gate]
foreach row [lsort -decreasing -index 5 -dictionary $rows] {
  lassign $row count gate_in gate_out earliest latest below levels delays gate
  set numbers [lmap value [list $gate_in $gate_out $earliest $latest $below] {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
  }]
  puts [format "%6d %8s %8s %8s %8s %8s %6s %6s  %s" $count {*}$numbers $levels $delays $gate]
}

# Clock paths cell by cell, output arrival and place
if {[info exists ::env(CHECK_PATH)]} {
  foreach name [split $::env(CHECK_PATH)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set lines {}
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
      set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      lassign [$output getAvgXY] found x y
      set time [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise]
      lappend lines [format "%8.1f  %s (%s) at %.1f %.1f um, %d sinks" $time [$driver getName] \
        [[$driver getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength [$net getITerms]] - 1}]]
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    puts "clock path of $name"
    foreach line [lreverse $lines] { puts $line }
    puts [format "%8.1f  %s/CLK" [get_property [get_pins $name/CLK] arrival_max_rise] $name]
  }
}
