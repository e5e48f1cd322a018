# Clock slew at the register clock pins, an eco stage on the last round
# The sign-off limits the slew at every register clock pin to 60 ps at TT.
# In run release-10 a cfg_clk buffer that the tree's repair had added
# (wire11857, BUFx12f) sat 92 um from the two flops of u_config_reset, whose
# clock pins then saw 68.6 ps. Each leaf net with a register clock pin over
# slew_target_ps at TT, on the last round's extracted wires, gets a buffer
# at the centroid of those pins. The stage writes ECO_STAGE_repaired with new
# guides for the nets it touched, which eco_route.tcl routes as in the eco
# rounds, and ECO_STAGE_action.txt. A database with no such pin passes on
# unchanged.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
set slew_target_ps 55.0
set slew_buffer BUFx12f_ASAP7_75t_SL
load_checkpoint $eco_from {typical}
set_dont_use $dont_use
set_routing_resources
read_spef -corner typical $result_dir/${eco_from}.spef

# Register clock pins over the target, by leaf net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_target_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [[$iterm getNet] getName] [get_full_name $pin]
  utl::info FLW 100 [format "%s: clock slew %.1f ps at TT" [get_full_name $pin] $slew]
}
if {![dict size $slow_pins]} {
  set action [open $result_dir/${eco_stage}_action.txt w]
  puts $action "unchanged"
  close $action
  utl::info FLW 101 "no register clock pin over $slew_target_ps ps at TT"
  exit
}

# Cells and connections as routed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set group 0
dict for {net loads} $slow_pins {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
  set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
  insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name clock_slew_$group -net_name clock_slew_$group
  incr group
}

# The tool makes the names unique, so the new buffers are found as the
# instances that were not there before.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
utl::info FLW 102 "[llength $added] clock buffers placed beside their registers: [lmap inst $added { $inst getName }]"

# Legalize the new buffers alone
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# New guides for the touched nets, every other net keeping its own (see eco.tcl)
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    incr touched
  }
}
utl::info FLW 103 "$touched nets touched"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
# Overflow is left to the detailed router, as in the route stage
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/${eco_stage}_congestion.rpt

write_checkpoint ${eco_stage}_repaired
set action [open $result_dir/${eco_stage}_action.txt w]
puts $action "buffered $group"
close $action
