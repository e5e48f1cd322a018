# Clock trees and post-tree repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint 5_place
set block [ord::get_db_block]
set_dont_use $dont_use

# The tree's buffers and clock gates are SLVT. With LVT cells the latest
# flop sat 427 ps behind the clk port at SS on placement wires, against the
# 300 ps insertion budget, and SLVT cells took 60 ps off it (run cts-3). The
# tree is a few thousand cells, well inside the SLVT share. The tree builder
# takes the root cell for some 1,200 of its buffers (1,185 BUFx16f in run
# cts-3); as x12f they take 68 um2 less, for 7 ps on the latest flop.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_entry_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_pin clk
set macro_clock_source u_addr_gate.u_icg
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set clock_gate_master ICGx3_ASAP7_75t_SL

# Clock nets are estimated on M5, where the router puts the trunks. The
# platform's default clock RC is close to three times M5's resistance and
# would make the tree builder over-buffer.
set_wire_rc -clock -layer $clock_wire_layer

# Clock gates
# The RTL's gates are RVT x1 cells, which put about a third of the insertion
# delay of a gated branch into the gate itself. They become SLVT x3 cells, as
# strong and as fast as the tree's buffers.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 43 "$gates clock gates set to $clock_gate_master"

# SRAM clock pins
# The tree builder would put the eight macros on a tree of their own, with
# an insertion delay unrelated to their pin registers. They leave the clock
# net while the tree is built and join it afterwards, one level above their
# pin registers.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  [$inst findITerm $macro_clock_pin] disconnect
}

# The tree's default non-default rule doubled the spacing of some 420 upper
# clock nets, among them the 48 entry clocks inside the operand register
# file, where the router's faults gathered (run drtest-1). The clock nets are
# short and routed with the default rule.
# The tree builder's dummy loads (1,108 cells, about 120 um2 in run cts-3)
# moved neither the latest nor the earliest flop, and the balance steps below
# do that work, so none are inserted. The clock gates are the sinks of a tree
# of their own, whose leaf buffers by default serve up to four gates over
# 168 um; within 60 um the latest flop came 11 ps earlier (run cts-3).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -macro_clustering_size 4 -macro_clustering_max_diameter 60

# Clock entry
# The clk port sits on the south edge and the tree's root buffer at the centre
# of its sinks, some 118 um away, so the port's own driver (the driving cell
# of the constraints) would drive that trunk. A buffer beside the port drives
# it instead, which took 16 ps off every flop (run cts-3).
set clock_port [$block findBTerm clk]
set clock_port_net [$clock_port getNet]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]
set entry_loads [lmap iterm [$clock_port_net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
insert_buffer -buffer_cell $clock_entry_buffer -net [$clock_port_net getName] -load_pins $entry_loads \
  -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]] \
  -buffer_name clk_entry -net_name clk_entry

# Wide clock leaves
# The tree builder places a gated branch's leaf buffers on a grid over the
# branch's whole sink region, so a leaf can sit 45 um from its registers or
# span 134 um (u_tone_buffer.odd_clk in route-3), and the leaf wire alone then
# takes its sinks past the clock slew limit at TT. A leaf buffer more than
# 10 um from its sinks' centre moves there, and a leaf wider than 60 um is
# split among copies of its buffer driven from the same net, so the tree
# keeps its depth.
set leaf_span_um 60.0
set leaf_offset_um 10.0
proc sink_groups {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [sink_groups [lrange $sorted $half end] $span]]
}
proc split_wide_leaves {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set copies 0
  set split 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set leaf 1
    foreach sink $sinks {
      if {[string match clkbuf_* [[[lindex $sink 0] getInst] getName]]} { set leaf 0 }
    }
    if {!$leaf} continue
    set groups [sink_groups $sinks $span]
    if {[llength $groups] > 1} { incr split }
    set input_net [[$inst findITerm A] getNet]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group { lindex $sink 1 }]
      set ys [lmap sink $group { lindex $sink 2 }]
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$index == 0} {
        lassign [[$inst findITerm Y] getAvgXY] found x y
        if {abs($x - $cx) + abs($y - $cy) > $::leaf_offset_um * $dbu} {
          $inst setLocation $cx $cy
          incr moved
        }
      } else {
        set name [$inst getName]_split_$index
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
  }
  utl::info FLW 48 "$split clock leaves wider than $span_um um split, $copies buffer copies added, $moved leaf buffers moved to their sinks"
}
split_wide_leaves $leaf_span_um

# Each macro takes its clock through a buffer of its own beside the clock
# pin, driven from the net one level above its address gate's leaf net. The
# buffer then arrives about with that leaf net, and the gate and its branch
# put the pin registers behind the macro by the offset that the SRAM's input
# hold needs.
foreach inst $macros {
  set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
  set gate [$block findInst $wrapper.$macro_clock_source]
  if {$gate eq "NULL"} {
    utl::error FLW 40 "no clock gate $wrapper.$macro_clock_source for [$inst getName]"
  }
  set leaf_net [[$gate findITerm CLK] getNet]
  set leaf_driver [lindex [lmap iterm [$leaf_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  set source_net $leaf_net
  if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set source_net [[$leaf_driver findITerm A] getNet]
  }
  set pin [$inst findITerm $macro_clock_pin]
  $pin connect $source_net
  lassign [$pin getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $macro_clock_buffer -net [$source_net getName] \
    -load_pins [list [$inst getName]/$macro_clock_pin] \
    -location [list [expr {double($x) / $dbu - 3.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${wrapper}.macro_clock_buffer -net_name ${wrapper}.macro_clock
}
utl::info FLW 41 "[llength $macros] macro clock pins joined the register tree"

# Legalize the tree
global_connect
detailed_placement

# Scan chains by clock branch
# The chains were cut by location before the tree existed, so neighbours in a
# chain often sit on different branches, and each such step needs hold
# buffers on SI. Within each chain the flops are now grouped by the leaf net
# of their clock, groups in the order of their mean place in the chain, so
# that most steps stay on one leaf. The chain's members, length and ends do
# not change, and no chain ends on a synchronizer's first stage.
set config_registers {}
foreach cell [all_registers -clock cfg_clk -cells] { dict set config_registers [[sta::sta_to_db_inst $cell] getName] 1 }
set chains {}
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} continue
  dict lappend chains [$chain getValue] [list [[odb::dbIntProperty_find $inst scan_position] getValue] $inst]
}
if {[dict size $chains] != $scan_chains} {
  utl::error FLW 44 "[dict size $chains] chains carry their positions, not $scan_chains"
}
set steps_before 0
set steps_after 0
set orphans {}
dict for {chain entries} $chains {
  set members [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  set head [[[lindex $members 0] findITerm SI] getNet]
  set groups {}
  set index 0
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf group} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / double([llength $group])}]
    lappend keyed [list $mean [lmap entry $group { lindex $entry 1 }]]
  }
  set order [clear_end [concat {*}[lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]] $config_registers]
  foreach inst $members next [lrange $members 1 end] {
    if {$next ne "" && [[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr steps_before }
  }
  set previous_net $head
  foreach inst $order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne $previous_net} {
      lappend orphans $old_net
      $si disconnect
      $si connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
  }
  foreach inst $order next [lrange $order 1 end] {
    if {$next ne "" && [[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr steps_after }
  }
  set gate_pin [[$block findInst scan_out_gate_$chain] findITerm A]
  if {[$gate_pin getNet] ne $previous_net} {
    lappend orphans [$gate_pin getNet]
    $gate_pin disconnect
    $gate_pin connect $previous_net
  }
}
# Buffers that only fed a moved SI pin are removed.
set removed 0
foreach net [lsort -unique $orphans] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}
utl::info FLW 45 "scan steps between clock leaves: $steps_before before, $steps_after after; $removed buffers removed"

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

# Macro clock lead
# Each SRAM must be clocked at least 22 ps ahead of every register that drives
# its inputs at the fast corner, for the macro's input hold. In route-1 the
# buffer one level above the address gate's leaf led the earliest of them by
# -13 ps only, since these registers sit on several gated branches. Each
# macro's buffer therefore climbs the register tree, a level at a time,
# until it leads them all by 30 ps or meets a cell other than a tree buffer.
set macro_lead_ps 30.0
set macro_climb_levels 4
proc earliest_input_register {macro corner} {
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins [$macro getName]/$::macro_clock_pin]]
  set earliest {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set time [pin_arrival $clock_pin $corner]
    if {$earliest eq "" || $time < $earliest} { set earliest $time }
  }
  return $earliest
}
set climbed 0
foreach inst $macros {
  set clock_net [[$inst findITerm $macro_clock_pin] getNet]
  set buffer [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  set buffer_input [$buffer findITerm A]
  set macro_pin [get_pins [$inst getName]/$macro_clock_pin]
  for {set level 0} {$level <= $macro_climb_levels} {incr level} {
    sta::find_timing_cmd 0
    set lead [expr {[earliest_input_register $inst fast] - [pin_arrival $macro_pin fast]}]
    if {$lead >= $macro_lead_ps || $level == $macro_climb_levels} break
    set net [$buffer_input getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    $buffer_input disconnect
    $buffer_input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    incr climbed
  }
  utl::info FLW 46 [format "%s clock leads its input registers by %.1f ps at FF after %d levels" [$inst getName] $lead $level]
}
utl::info FLW 47 "macro clock buffers climbed $climbed levels in all"

# Gated branch balance
# The tree builder balances the clock gates as one set of sinks, but the
# branches below them differ in depth and wire, and their registers' mean
# latencies spread over some 90 ps at SS (route-3 flow, placement wires).
# Delay buffers ahead of an early gate's clock pin bring its branch up
# towards the 90th percentile of the register latencies before the balance,
# one buffer a round.
set branch_delay_buffer BUFx4_ASAP7_75t_L
set branch_rounds 6
set branch_tolerance_ps 12.0
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
set branches {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set gate [gate_of $inst]
  if {$gate ne ""} { dict lappend branches [$gate getName] $pin }
}
set clock_pins [all_registers -clock clk -clock_pins -edge_triggered]
set inserted 0
sta::find_timing_cmd 0
set times [lsort -real [lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
set target [lindex $times [expr {[llength $times] * 9 / 10}]]
for {set round 0} {$round < $branch_rounds} {incr round} {
  sta::find_timing_cmd 0
  set late 0
  dict for {gate pins} $branches {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean >= $target - $branch_tolerance_ps || [tcl::mathfunc::max {*}$times] > $target} continue
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $branch_delay_buffer -net [[$clock_pin getNet] getName] -load_pins [list $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${gate}_balance_$round -net_name ${gate}_balance_$round
    incr inserted
    incr late
  }
  estimate_parasitics -placement
  utl::info FLW 52 [format "branch balance round %d: target %.1f ps, %d gates delayed" $round $target $late]
  if {!$late} break
}
utl::info FLW 53 "$inserted delay buffers ahead of clock gates"

# Leaf balance
# Within a branch the leaves still differ by up to 50 ps, from wire and from
# the split leaves. Each early leaf gets a delay buffer at its driver's input
# in the same way.
proc leaf_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set leaves {}
foreach pin $clock_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set driver [leaf_driver $pin]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict lappend leaves [$driver getName] $pin
  }
}
# Only drivers of registers alone count as leaves: delaying a driver that
# also feeds other buffers would move their leaves too. The registers on such
# a mixed net (a clock-gate enable register beside the leaf buffers of its
# net, 20 ps ahead of the earliest leaf in run cts-3) are kept apart, and an
# early group of them gets a delay buffer that drives them alone.
set mixed {}
foreach driver [dict keys $leaves] {
  foreach iterm [[[[$block findInst $driver] findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|ICG|INV)} [[[$iterm getInst] getMaster] getName]]} {
      dict set mixed $driver [dict get $leaves $driver]
      dict unset leaves $driver
      break
    }
  }
}
set leaf_inserted 0
set mixed_inserted 0
for {set round 0} {$round < $branch_rounds} {incr round} {
  sta::find_timing_cmd 0
  set late 0
  set fresh {}
  dict for {driver pins} $mixed {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean >= $target - $branch_tolerance_ps || [tcl::mathfunc::max {*}$times] > $target} continue
    set points [lmap pin $pins { lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2 }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set net [[[$block findInst $driver] findITerm Y] getNet]
    set dbu [$block getDbUnitsPerMicron]
    set name ${driver}_registers_$round
    insert_buffer -buffer_cell $branch_delay_buffer -net [$net getName] \
      -load_pins [lmap pin $pins { get_full_name $pin }] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
    # The new buffer drives these registers alone, so it is a leaf from now
    # on, under the name that insert_buffer gave it.
    set name [[leaf_driver [lindex $pins 0]] getName]
    dict set leaves $name $pins
    dict unset mixed $driver
    lappend fresh $name
    incr mixed_inserted
    incr late
  }
  dict for {driver pins} $leaves {
    if {$driver in $fresh} continue
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean >= $target - $branch_tolerance_ps || [tcl::mathfunc::max {*}$times] > $target} continue
    set inst [$block findInst $driver]
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $branch_delay_buffer -net [[$input getNet] getName] -load_pins [list $driver/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${driver}_balance_$round -net_name ${driver}_balance_$round
    incr leaf_inserted
    incr late
  }
  estimate_parasitics -placement
  utl::info FLW 54 [format "leaf balance round %d: %d leaves delayed" $round $late]
  if {!$late} break
}
utl::info FLW 55 "$leaf_inserted delay buffers ahead of clock leaves, $mixed_inserted ahead of registers on mixed nets"

# cfg_clk insertion
# In scan shift one tester clock drives both clock pins, and clk's deeper
# tree arrives some 170 ps after cfg_clk's. The words that cross between the
# two domains then miss shift-mode hold by up to 136 ps (run signoff-1), and
# their hold buffers land on functional paths. Buffers at the cfg_clk root
# bring its mean register latency up to clk's at SS. The clocks are
# asynchronous in functional mode, and the register port's budgets count from
# the tree, so the extra latency costs nothing there.
set cfg_clk_delay_buffer BUFx4_ASAP7_75t_L
set cfg_clk_delay_limit 20
proc mean_latency {clock} {
  set times [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] { pin_arrival_of $pin $clock slow }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc pin_arrival_of {pin clock corner} {
  foreach {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {$name eq $clock} { return [expr {[dict get $corners $corner] * 1e12}] }
  }
  utl::error FLW 49 "no $clock arrival at [get_full_name $pin]"
}
set cfg_clk_net [[$block findBTerm cfg_clk] getNet]
set delay_count 0
sta::find_timing_cmd 0
set gap [expr {[mean_latency clk] - [mean_latency cfg_clk]}]
utl::info FLW 50 [format "clk leads cfg_clk by %.1f ps in mean latency at SS before delay" $gap]
while {$gap > 10.0 && $delay_count < $cfg_clk_delay_limit} {
  set loads [lmap iterm [$cfg_clk_net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  lassign [[lindex [$cfg_clk_net getITerms] 0] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cfg_clk_delay_buffer -net [$cfg_clk_net getName] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name cfg_clk_delay_$delay_count -net_name cfg_clk_delay_$delay_count
  incr delay_count
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  set gap [expr {[mean_latency clk] - [mean_latency cfg_clk]}]
}
utl::info FLW 51 [format "%d delay buffers at the cfg_clk root, clk then leads by %.1f ps" $delay_count $gap]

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
# Useful skew
# With the branches balanced, a register can lose the skew that its paths
# had: in run cts-3 the lane accumulator's upper bits (total[36] to
# total[45] of lane 0) missed setup by up to 14.8 ps after the repair, on a
# chain of SLVT adder cells whose launch register sits among the latest
# flops, while those registers kept some 600 ps of launch and 73 ps of hold
# slack. Each such capture register takes a delay buffer on its clock, as
# the third eco round does on the routed design (flow/eco_skew.tcl).
set tree_skew_keep_ps 60.0
set tree_skew_buffer BUFx4_ASAP7_75t_L
set tree_skewed [delay_capture_clocks 0.0 $tree_skew_keep_ps $tree_skew_buffer tree_useful_skew]
utl::info FLW 56 "$tree_skewed registers clocked later by a delay buffer"
estimate_parasitics -placement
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
