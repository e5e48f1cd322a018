# Setup repair and useful skew on the routed design, a third round after the
# two repair rounds
# In run route-5 the second round left one setup endpoint at -0.6 ps,
# u_engine.g_lane[0].u_lane.imag_real[18]_reg/D, which repair_timing could
# not mend at a setup margin of 15 ps: its path is a chain of SLVT adder
# cells whose launch register is clocked about 40 ps after the capture
# register (run route-4, global route). The capture register's own paths
# had 139.4 ps of setup slack and its D pin 136.9 ps of hold slack. A delay
# buffer ahead of such a register's clock pin moves its capture edge later
# by the buffer's delay and takes as much from the paths it launches.
#
# The round reads ECO_FROM with the SPEF that eco_route.tcl extracted from
# it, adds the buffers, legalizes them alone and writes ECO_STAGE_repaired
# with new guides for the nets it touched, as eco.tcl does; eco_route.tcl
# routes it.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
load_checkpoint $eco_from
set_dont_use $dont_use
set_wire_rc -clock -layer M5
set_routing_resources
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/${eco_from}.spef
}

utl::redirectFileBegin $report_dir/${eco_stage}_before.rpt
report_slack_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# An endpoint qualifies when its setup slack is under skew_threshold_ps and
# the register keeps skew_keep_ps of setup slack on the paths it launches
# and of hold slack at its D pin, which the buffer's delay (about 20 ps at
# SS) must not use up (delay_capture_clocks in common.tcl).
set skew_threshold_ps 5.0
set skew_keep_ps 40.0
set skew_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Useful skew first, then a setup repair on the extracted parasitics. In
# run release-4 the second round's repair ended at +16.1 ps, and its reroute
# left u_envelope.stage1_chain1[5]_reg/D at -15.3 ps: the path crosses the
# buffer tree of u_envelope.lag[0] (45 loads on one BUFx16f), whose
# rerouted wire to place9954 took 71.5 ps with a 215 ps slew. The register
# kept 53.2 ps of launch and 81.8 ps of hold slack. In run release-5 a setup
# repair alone (5 cells resized, one cloned, +8.2 ps on the estimate) came
# back at -10.4 ps on the next endpoint of the same tree once routed: the
# placement estimate of a changed net on that tree falls short of its route.
# A delay buffer on the capture clock changes no data net, so it goes first.
# The buffer delays the clock by about 20 ps at SS; skew_keep_ps leaves the
# register at least 20 ps of launch and hold slack after it, over the
# eco rounds' 8 to 15 ps setup margins (40 ps; release-3 and route-5 asked
# 60 ps, which release-4's register missed). The repair then takes the
# endpoints still under skew_repair_margin_ps, round 1's setup margin; the
# nets it changes get a placement estimate until they are routed, as in
# eco.tcl, and the SPEF read again keeps every other net's extracted wire.
set skewed [delay_capture_clocks $skew_threshold_ps $skew_keep_ps $skew_buffer useful_skew]
utl::info FLW 73 "$skewed registers clocked later by a delay buffer"
set skew_repair_margin_ps 8.0
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/${eco_from}.spef
}
repair_timing -setup -setup_margin $skew_repair_margin_ps -skip_buffer_removal

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# Every signal wire goes and the touched nets get new guides, as in eco.tcl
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
report_design_area
utl::redirectFileEnd
write_checkpoint ${eco_stage}_repaired
