# Timing repair on the routed design
# A round of repair on extracted parasitics. It reads ECO_FROM (7_route in
# the first round, 7_3_eco in the second) and writes ECO_STAGE_repaired,
# with new guides for the nets it touched; eco_route.tcl routes them in a
# session of its own and writes ECO_STAGE_eco. In route-4 the router ran in this session after the extraction,
# and its wires came out without the metal patches that it adds for minimum
# area (139,800 in 7_route, 4 after the eco): signoff-4 then found 19,785
# Min_Area markers on M2 and 22,009 V1.M2.EN.2 markers in the GDS, although
# the router reported none. The same reroute without the extraction in its
# session kept the patches (139,910).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
# Margins of the round: the second round repairs with more, since the
# reroute moves paths by several ps and the new nets are timed without wire
# until they are routed (first round: +9.2 ps setup before its routing,
# -3.3 ps after it, run route-5).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 8}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]
load_checkpoint $eco_from
set_dont_use $dont_use
set_wire_rc -clock -layer M5
set_routing_resources

# Extracted parasitics
# extract_parasitics annotates only one scene, which left the slow corner
# 77 ps optimistic at the final stage of run route-1. The SPEF is therefore
# written and read into each scene.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/${eco_stage}_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/${eco_stage}_before.spef
}

utl::redirectFileBegin $report_dir/${eco_stage}_before.rpt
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

# Incremental global routing
# Only the nets that the repair touches get new guides; every other net
# keeps its wire and its guides, so the router leaves it as it was.
global_route -start_incremental

# Port register balance
# Registers on port paths must be clocked within 5% of the period of clk's
# mean register latency at every corner. In route-4 the report registers
# (rpt_data) sat up to 56.4 ps early at SS (42 of 335 over 44.4 ps, run
# signoff-4), on short leaves at the die's edge, and none more than 10.2 ps
# late. Each early group on one leaf net gets a delay buffer ahead of its
# clock pins, a round at a time, until every port register is within
# port_skew_target_ps of the mean at SS and FF. The new nets carry no
# extracted parasitics until the reroute, so the target leaves margin.
set port_skew_target_ps 25.0
set port_skew_rounds 4
set port_skew_buffer BUFx4_ASAP7_75t_L
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk cfg_clk}} { lappend inputs $port }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}
set at_ports [port_registers]
set port_buffers 0
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < $port_skew_rounds} {incr round} {
  lassign [::clock_arrival::measure clk] name pins means
  set early {}
  set worst 0.0
  dict for {pin corners} $pins {
    set cell [get_full_name [$pin instance]]
    if {![dict exists $at_ports $cell]} continue
    set offset 0.0
    foreach corner {slow fast} {
      set off [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      if {abs($off) > abs($offset)} { set offset $off }
    }
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {$offset < -$port_skew_target_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] [get_full_name $pin]
    }
  }
  utl::info FLW 62 [format "port registers: worst %.1f ps from clk's mean, %d leaf nets early" $worst [dict size $early]]
  if {![dict size $early]} break
  set group 0
  dict for {net loads} $early {
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    insert_buffer -buffer_cell $port_skew_buffer -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name port_skew_${round}_$group -net_name port_skew_${round}_$group
    incr group
    incr port_buffers
  }
  sta::find_timing_cmd 0
}
utl::info FLW 63 "$port_buffers delay buffers ahead of port registers"

# Repair
# Shift paths are freed as in the earlier stages. The chain inputs get the
# shift mode's hold budget here, since the functional constraints leave them
# unconstrained: in route-4 the paths from scan_in to each chain's first
# register missed shift-mode hold by up to 40.1 ps at SS (run signoff-4).
# Only -min is set, so these inputs have no setup check in this session.
# Shift paths are freed as in the earlier stages.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
# Hold comes first. The nets that a repair adds or changes are timed
# without wire until they are routed, since the session holds only the
# SPEF. In run release-1 round 2's slew repair put a buffer on a 46-load
# net that then looked 72 ps faster than it was, the hold repair that
# followed took that slack with a 126 ps hold buffer, and the path missed
# setup by 100.4 ps once routed. Hold buffers are now placed while every
# setup slack is still the extracted one, and the setup repair keeps them.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_dont_use $hold_cells
# After the hold repair the slew repair stopped on a net whose global route
# it could not follow (RSZ-0074, "failed to build tree from global routes",
# in round 2 of run release-1 and in round 1 of run release-3: net4470,
# four pins within about a micron, then one such net after another when
# each was set aside). Every net now gets a placement estimate, and the
# SPEF read again puts the extracted parasitics back on every net that it
# names, so the nets that the hold repair added keep a placement estimate
# and the slew repair estimates the nets it changes in the same way. The
# nets that lost a load to a hold buffer keep their extracted wire to that
# load (the reader warns that the load is no longer on the net). In the
# trial on release-3's routed database the slew repair then found 52
# violations and put 92 buffers, and the setup repair ended at +9.8 ps.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/${eco_stage}_before.spef
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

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

# New guides for the touched nets
# Every signal wire goes, and the touched nets get new guides while every
# other net keeps its own, so the router lays most wires as before (the
# eco stage of route-4 routed every net from new guides, and setup moved
# from +9 to -11.9 ps). With the old wires kept, ending the incremental
# global route started the detailed router here, on every net, with 2.4
# million faults in its first pass.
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

utl::redirectFileBegin $report_dir/${eco_stage}_repaired.rpt
report_slack_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
write_checkpoint ${eco_stage}_repaired
