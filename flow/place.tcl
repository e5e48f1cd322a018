# Placement and scan stitching
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_scan slow
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use

# Synthesis buffers are removed so that repair works from placed wires. One
# timing-driven pass, late in the spreading, gave the same slack as the
# default two in little more than half the time.
remove_buffers
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflow \
  -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
write_checkpoint 5_1_global

# Scan chains
# Flops are ordered along a serpentine of thin horizontal strips, starting in
# the north-east corner next to the register bank, and cut into chains of
# equal length. The cfg_clk flops lead the first chain, and a DLLx1 latch,
# open while cfg_clk is low, holds their last bit for half a cycle so that
# the clk flops behind it can take it whatever the skew between the trees.
# Each chain ends in an AND with scan_en, so that scan_out stays low in
# functional mode as the RTL has it.
set config_registers {}
foreach cell [all_registers -clock cfg_clk -cells] { dict set config_registers [[sta::sta_to_db_inst $cell] getName] 1 }
set compute_registers {}
foreach cell [all_registers -clock clk -cells] { dict set compute_registers [[sta::sta_to_db_inst $cell] getName] 1 }
set config_flops {}
set compute_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $config_registers [$inst getName]]} {
    lappend config_flops $inst
  } elseif {[dict exists $compute_registers [$inst getName]]} {
    lappend compute_flops $inst
  } else {
    utl::error FLW 33 "scan flop [$inst getName] is clocked by neither clk nor cfg_clk"
  }
}

proc serpentine {insts strip_height} {
  set top [[[ord::get_db_block] getCoreArea] yMax]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {($top - $y) / $strip_height}]
    lappend keyed [list $strip [expr {$strip % 2 ? $x : -$x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set strip_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set config_order [clear_end [serpentine $config_flops $strip_height] $compute_registers]
set compute_order [serpentine $compute_flops $strip_height]

set total [expr {[llength $config_order] + [llength $compute_order]}]
set chains {}
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $config_order]}]
  }
  lappend chains [clear_end [lrange $compute_order $next [expr {$next + $length - 1}]] $config_registers]
  incr next $length
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc unused {net} {
  expr {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0}
}

# The RTL ties each scan_out low, through buffers at most.
proc tied_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  if {![string match TIE* [[$driver getMaster] getName]]} {
    utl::error FLW 30 "[$bterm getName] is driven by [$driver getName], not by a tie cell"
  }
  return [list $pin $driver]
}

set tie_net [$block findNet scan_tie]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$chain == 0} {
    foreach inst $config_order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_latch]
    set lockup_net [odb::dbNet_create $block scan_lockup]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[$block findBTerm cfg_clk] getNet]
    [$latch findITerm Q] connect $lockup_net
    $latch setLocation {*}[[lindex $members 0] getLocation]
    $latch setPlacementStatus PLACED
    set previous_net $lockup_net
  }
  # Each compute flop keeps its chain and place, so that the clock-tree
  # stage can reorder a chain by clock branch.
  set position 0
  foreach inst $members {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position $position
    incr position
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
  set gate_net [odb::dbNet_create $block scan_chain_end_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $gate_net
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [tied_pin $port] pin tie
  set tied_net [$pin getNet]
  $pin disconnect
  $pin connect $gate_net
  # Synthesis may have named the shared constant net after the port, which
  # would give the netlist a wire and a port of one name.
  if {[$tied_net getName] eq [$port getName]} {
    $tied_net rename scan_constant_$chain
  }
  if {[unused [[output_iterm $tie] getNet]]} {
    odb::dbInst_destroy $tie
  }
}
if {![unused $tie_net]} {
  utl::error FLW 31 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
utl::info FLW 32 "$total flops stitched into $scan_chains chains, [llength $config_order] of them on cfg_clk"

# Port buffers and repair
# Case analysis hides the scan nets from buffering and repair, which would
# leave one port buffer driving every SE pin and unbuffered wires to the chain
# heads. It is lifted while they run, and the constraints are read again.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_constraints

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}
check_constraints

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -format end > $report_dir/place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report_dir/place_setup.rpt
report_wns -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_worst_slack -max -digits 1 >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_summary.rpt
utl::redirectFileAppendBegin $report_dir/place_summary.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $report_dir/place.png

write_checkpoint 5_place
