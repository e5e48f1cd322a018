# Holds a placed eddy_dfs database to the floorplan and scan targets.
# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_DB naming the
# database (default build/eddy_dfs/5_place.odb) and CHECK_SETTINGS an
# optional Tcl file read after the flow settings.
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/eddy_dfs/5_place.odb"}]
set limits_file $project_dir/signoff/$design_name.limits.toml

set failures 0
proc result {name passed detail} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

if {[catch {read_db $database} message]} {
  result database 0 "cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization
# The core is sized for the routed design, so the placed design may still lie
# below the target by the growth that the floorplan allowed for, which the
# clock tree and hold repair spend later. One point either side covers the
# rounding of the outline to rows and sites.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {100.0 * ($target_utilization - $expected_growth * $cell_area / $core_area) - 1.0}]
set high [expr {100.0 * $target_utilization + 1.0}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (window %.1f to %.1f%%)" $utilization $core_area $low $high]

# Outline
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
result aspect [expr {$aspect <= 2.0}] [format "%.2f x %.2f um, aspect %.2f (at most 2)" $core_width $core_height $aspect]

# Macros
# Each unit's row lies along its edge, flush with the west edge, in pairs
# whose pin edges face each other across the channel.
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    return [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$box xMax] - [$pin_box xMax]) ? "west" : "east"}]
  }
}

set macro_faults {}
set channel_boxes {}
dict for {unit spec} $macro_units {
  set members [lmap inst $macros { expr {[string match [dict get $spec pattern] [$inst getName]] ? $inst : [continue]} }]
  set members [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $members]
  if {[llength $members] != 4} {
    lappend macro_faults "$unit has [llength $members] macros"
    continue
  }
  set edge [dict get $spec edge]
  set west_edge [$core xMin]
  foreach inst $members index {0 1 2 3} {
    set box [$inst getBBox]
    set name [$inst getName]
    set on_edge [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if {$on_edge > 0.1 * $dbu} {
      lappend macro_faults "$name is [expr {$on_edge / $dbu}] um off the $edge edge"
    }
    set expected [expr {$index % 2 ? "west" : "east"}]
    if {[pin_side $inst] ne $expected} {
      lappend macro_faults "$name ([$inst getOrient]) has its pins on the [pin_side $inst], not the $expected"
    }
    set clock_box [[$inst findITerm clk] getBBox]
    set clock_middle [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]
    set box_middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {($edge eq "south") != ($clock_middle > $box_middle)} {
      lappend macro_faults "$name ([$inst getOrient]) turns its control pins away from the band"
    }
    if {$index % 2} {
      set partner_box [[lindex $members [expr {$index - 1}]] getBBox]
      set gap [expr {([$box xMin] - [$partner_box xMax]) / $dbu}]
      if {abs($gap - $channel_width) > 0.1} {
        lappend macro_faults [format "%s channel is %.2f um, not %.2f" $name $gap $channel_width]
      }
      lappend channel_boxes [list $partner_box $box $edge [[lindex $members [expr {$index - 1}]] getName]]
    } elseif {$index == 0 && [$box xMin] - $west_edge > 0.1 * $dbu} {
      lappend macro_faults "$name is not flush with the west edge"
    }
  }
}
result macros [expr {![llength $macro_faults]}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "[llength $macros] macros in facing pairs along the north and south edges"}]

# Keep-outs
# No row may enter a macro's halo, and each channel mouth has its soft
# blockage.
set keepout_faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend keepout_faults "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
foreach channel $channel_boxes {
  lassign $channel west east edge west_name
  set mouth_y [expr {$edge eq "south" ? [$west yMax] : [$west yMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] &&
        [$box yMin] <= $mouth_y && $mouth_y <= [$box yMax]} {
      set found 1
    }
  }
  if {!$found} {
    lappend keepout_faults "no soft blockage at the mouth of the channel east of $west_name"
  }
}
result keep-outs [expr {![llength $keepout_faults]}] \
  [expr {[llength $keepout_faults] ? [join [lrange $keepout_faults 0 4] "; "] : "halos of $macro_halo um clear of rows, [llength $channel_boxes] channel mouths blocked"}]

# Pins
set pin_faults {}
set pin_count 0
dict for {group spec} $pin_groups {
  set side [dict get $spec side]
  foreach pattern [dict get $spec ports] {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr matched
      incr pin_count
      set box [$bterm getBBox]
      set actual [expr {
        [$box xMin] <= [$die xMin] ? "west" :
        [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" :
        [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$actual ne $side} {
        lappend pin_faults "[$bterm getName] is on the $actual side, not the $side"
      }
    }
    if {!$matched} {
      lappend pin_faults "no port matches $pattern"
    }
  }
}
set signal_ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]
if {$pin_count != [llength $signal_ports]} {
  lappend pin_faults "[expr {[llength $signal_ports] - $pin_count}] ports belong to no group"
}
result pins [expr {![llength $pin_faults]}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] "; "] : "$pin_count ports on their sides"}]

# Routing layers
# The specification puts signals on M1 to M7 and supply up to M9, so no
# signal pin or wire may lie above M7, and the settings must agree.
set tech [ord::get_db_tech]
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> spec_signal_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> spec_supply_top
set layer_faults {}
if {[lindex $signal_layers end] ne $spec_signal_top} {
  lappend layer_faults "signal layers end at [lindex $signal_layers end], the specification's at $spec_signal_top"
}
if {[lindex $supply_layers end] ne $spec_supply_top} {
  lappend layer_faults "supply layers end at [lindex $supply_layers end], the specification's at $spec_supply_top"
}
set signal_top [[$tech findLayer $spec_signal_top] getRoutingLevel]
set supply_top [[$tech findLayer $spec_supply_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top && [$bterm getSigType] ni {POWER GROUND}} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set signal_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
          lappend layer_faults "[$net getName] on [$layer getName]"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr signal_wires
    foreach box [[$net getWire] getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend layer_faults "[$net getName] routed on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
result layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "signals M1 to $spec_signal_top ($signal_wires routed nets), supply to $spec_supply_top"}]

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through buffers and
# inverters, the lockup latch, the SI pins of the scan flops and the output
# gate that the flow names scan_out_gate_i. A database
# from before stitching fails with "not stitched", since the placed design
# must carry its chains.
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match scan_out_gate_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set scan_faults {}
set lengths {}
set visited 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend scan_faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      lappend scan_faults "chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind element
    if {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        lappend scan_faults "chain $chain ends at [$element getName]"
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
      set net [[$element findITerm QN] getNet]
    } else {
      set net [[$element findITerm Q] getNet]
    }
    if {$net eq "NULL" || $length > [llength $scan_flops]} {
      lappend scan_faults "chain $chain has no end"
      break
    }
  }
  lappend lengths $length
  incr visited $length
}
set tied [llength [lmap inst $scan_flops { expr {[[[$inst findITerm SI] getNet] getName] eq "scan_tie" ? $inst : [continue]} }]]
if {$tied} {
  set scan_faults [list "not stitched: $tied scan inputs are tied"]
} elseif {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend scan_faults "chain lengths differ by $spread flops ([join $lengths ,])"
  }
  if {$visited != [llength $scan_flops]} {
    lappend scan_faults "chains hold $visited of [llength $scan_flops] scan flops"
  }
}
result scan [expr {![llength $scan_faults]}] \
  [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 4] "; "] : "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $visited in all"}]

exit [expr {$failures ? 1 : 0}]
