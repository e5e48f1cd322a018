# Timing repair on the routed design
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
load_checkpoint 7_route
set_dont_use $dont_use
set_wire_rc -clock -layer M5
set_routing_resources

# Extracted parasitics
# extract_parasitics annotates only one scene, which left the slow corner
# 77 ps optimistic at the final stage of run route-1. The SPEF is therefore
# written and read into each scene.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/7_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/7_route.spef
}

utl::redirectFileBegin $report_dir/eco_before.rpt
report_slack_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# Cells and connections as routed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

# Repair
# Shift paths are freed as in the earlier stages.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
set_dont_use $hold_cells

# Legalize the new and changed cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets touched by the repair
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 60 "[llength $changed] cells added or changed, [dict size $touched] nets touched"

# Routing again
# Every signal net is routed again from new guides. With the old wires kept
# and only the touched nets rerouted, the router started over on every net
# from the guides stored with the routed database, on top of the old wires
# (2.8 million faults in its first pass on route-4), so the old wires go.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 61 "the design has unrouted nets after the repair"
}
read_constraints

# Reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/7_3_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/7_3_eco.spef
}
utl::redirectFileBegin $report_dir/eco_after.rpt
report_slack_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
write_checkpoint 7_3_eco
