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
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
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

# Nets whose cells or pins changed lose their wires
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 60 "[llength $changed] cells added or changed, [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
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
