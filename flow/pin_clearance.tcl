# Pin clearance on the routed design, a fourth eco round
# The abstract that the SoC reads must leave a way into every signal pin. In
# run release-3 clk, rst_n, cfg_clk and cfg_rst_n sat within 0.3 um of each
# other on the south edge, cfg_clk's own wire left its pin on M6 along the
# die edge over its neighbours, and the abstract check then found no access
# to cfg_rst_n (DRT-0073), although release-2's routing had left M6 free
# there. Each boundary pin gets a routing obstruction on the layer above it,
# over the pin and clearance_along_um to each side, reaching
# clearance_inward_um into the core. Every signal wire goes and is routed
# again from its guides by eco_route.tcl, as in the other rounds; the final
# stage removes the obstructions, so the abstract shows the space as free.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
load_checkpoint $eco_from
set_routing_resources
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set clearance_along_um 0.2
set clearance_inward_um 1.4
set top_signal_level 7
set along [expr {round($clearance_along_um * $dbu)}]
set inward [expr {round($clearance_inward_um * $dbu)}]
set die [$block getDieArea]

global_route -start_incremental
set clearances 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [expr {[[$box getTechLayer] getRoutingLevel] + 1}]
      if {$level > $top_signal_level} continue
      set x0 [expr {[$box xMin] - $along}]
      set x1 [expr {[$box xMax] + $along}]
      set y0 [expr {[$box yMin] - $along}]
      set y1 [expr {[$box yMax] + $along}]
      if {[$box yMin] <= [$die yMin]} { set y1 [expr {[$box yMin] + $inward}] }
      if {[$box yMax] >= [$die yMax]} { set y0 [expr {[$box yMax] - $inward}] }
      if {[$box xMin] <= [$die xMin]} { set x1 [expr {[$box xMin] + $inward}] }
      if {[$box xMax] >= [$die xMax]} { set x0 [expr {[$box xMax] - $inward}] }
      odb::dbObstruction_create $block [$tech findRoutingLayer $level] \
        [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
        [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
      incr clearances
    }
  }
}
utl::info FLW 90 "$clearances pin clearances on the layer above the boundary pins"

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
