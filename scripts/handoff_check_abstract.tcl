# Abstract of the block, read into an empty design as the SoC reads it
source [file join [file dirname [info script]] .. flow settings.tcl]

set lef_file $::env(CHECK_LEF)
set netlist_file $::env(CHECK_NETLIST)
set report_file $::env(CHECK_REPORT)

file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0
proc result {status name value limit} {
  set line [format "%s %s %s %s" $status $name $value $limit]
  puts $line
  puts $::report $line
  if {$status eq "FAIL"} { incr ::failures }
}
proc judge {name value passed limit} {
  result [expr {$passed ? "PASS" : "FAIL"}] $name $value $limit
}
proc finish {} {
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}
proc first {names} {
  set shown [join [lrange $names 0 4] ,]
  return [expr {[llength $names] > 5 ? "$shown,..." : $shown}]
}

foreach file [list $lef_file $netlist_file] {
  if {![file exists $file]} {
    result FAIL input_missing $file -
    finish
  }
}

# Ports of the netlist
# write_verilog declares every port, one a line, ahead of the first wire.
set expected {}
set in [open $netlist_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set expected $name [string toupper $direction]
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set expected "$name\[$bit\]" [string toupper $direction]
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $in
if {![dict size $expected]} {
  result FAIL netlist_ports 0 >0
  finish
}

# Tech and abstract
read_lef $tech_lef
if {[catch {read_lef $lef_file} message]} {
  result FAIL abstract_unreadable [string map {" " _} $message] -
  finish
}
set db [ord::get_db]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  result FAIL abstract_macro missing $design_name
  finish
}
judge abstract_class [$master getType] [expr {[$master getType] eq "BLOCK"}] BLOCK

# Outline
# The die is the core fixed at RTL freeze with its margin on each side.
set dbu [$db getDbuPerMicron]
lassign $frozen_core core_width core_height
set die_width [expr {round(($core_width + 2 * $core_margin) * $dbu)}]
set die_height [expr {round(($core_height + 2 * $core_margin) * $dbu)}]
set width [$master getWidth]
set height [$master getHeight]
judge outline_um [format %.3fx%.3f [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
  [expr {$width == $die_width && $height == $die_height}] \
  [format %.3fx%.3f [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Pins against the netlist
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
set missing [lmap name [dict keys $expected] { expr {[dict exists $pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $pins] {
  expr {[dict exists $expected $name] || $name in {VDD VSS} ? [continue] : $name}
}]
judge pins_missing [llength $missing] [expr {![llength $missing]}] 0
if {[llength $missing]} { result INFO pins_missing_names [first $missing] - }
judge pins_extra [llength $extra] [expr {![llength $extra]}] 0
if {[llength $extra]} { result INFO pins_extra_names [first $extra] - }

set wrong_direction {}
dict for {name direction} $expected {
  if {[dict exists $pins $name] && [[dict get $pins $name] getIoType] ne $direction} {
    lappend wrong_direction $name
  }
}
judge pin_directions [llength $wrong_direction] [expr {![llength $wrong_direction]}] 0

# Pin sides and layers
# Each port lies on the side of its interface group, on M4 on the west and
# east edges and on M5 on the north and south edges, touching the outline.
proc side_of {name} {
  foreach {group spec} $::pin_groups {
    foreach pattern [dict get $spec ports] {
      if {[string match $pattern $name]} { return [dict get $spec side] }
    }
  }
  return ""
}
proc on_side {box side width height} {
  switch $side {
    west  { return [expr {[$box xMin] == 0}] }
    east  { return [expr {[$box xMax] == $width}] }
    south { return [expr {[$box yMin] == 0}] }
    north { return [expr {[$box yMax] == $height}] }
  }
  return 0
}
set misplaced {}
set ungrouped {}
dict for {name mterm} $pins {
  if {$name in {VDD VSS}} continue
  set side [side_of $name]
  if {$side eq ""} {
    lappend ungrouped $name
    continue
  }
  set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set placed 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer && [on_side $box $side $width $height]} { set placed 1 }
    }
  }
  if {!$placed} { lappend misplaced $name }
}
judge pins_off_their_side [llength $misplaced] [expr {![llength $misplaced]}] 0
if {[llength $misplaced]} { result INFO pins_off_their_side_names [first $misplaced] - }
judge pins_without_group [llength $ungrouped] [expr {![llength $ungrouped]}] 0

# Supply pins on the mesh
foreach {name type} {VDD POWER VSS GROUND} {
  set layers {}
  if {[dict exists $pins $name] && [[dict get $pins $name] getSigType] eq $type} {
    foreach mpin [[dict get $pins $name] getMPins] {
      foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  set found [lsort [dict keys $layers]]
  judge supply_pin_$name [expr {[llength $found] ? [join $found ,] : "none"}] \
    [expr {"M8" in $found && "M9" in $found}] M8,M9
}

# Obstructions on every signal layer
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { dict set obstructed [$layer getName] 1 }
}
lassign $signal_layers bottom_layer top_layer
set bare {}
for {set level [string range $bottom_layer 1 end]} {$level <= [string range $top_layer 1 end]} {incr level} {
  if {![dict exists $obstructed M$level]} { lappend bare M$level }
}
judge obstruction_layers_bare [expr {[llength $bare] ? [join $bare ,] : 0}] [expr {![llength $bare]}] 0

# Two instances, one per segment
# Both are placed R0 side by side in an empty top, each pin on a net of its
# own, and the router's pin access must reach every pin of both.
set chip [odb::dbChip_create $db [$db getTech] soc]
set top [odb::dbBlock_create $chip ${design_name}_pair]
set gap [expr {20 * $dbu}]
$top setDieArea [odb::new_Rect 0 0 [expr {2 * $width + 3 * $gap}] [expr {$height + 2 * $gap}]]
set instances {}
foreach {name x} [list u_segment0 $gap u_segment1 [expr {2 * $gap + $width}]] {
  set inst [odb::dbInst_create $top $master $name]
  $inst setOrigin $x $gap
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $iterm connect [odb::dbNet_create $top ${name}_[$mterm getName]]
  }
  lappend instances $inst
}
lassign $instances first_inst second_inst
set first_box [$first_inst getBBox]
set second_box [$second_inst getBBox]
set apart [expr {[$second_box xMin] - [$first_box xMax]}]
judge instances_apart_um [format %.3f [expr {$apart / double($dbu)}]] [expr {$apart == $gap}] [format %.3f [expr {$gap / double($dbu)}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]
utl::teeStringBegin
set crashed [catch {pin_access} message]
set log [utl::teeStringEnd]
if {$crashed} {
  result FAIL pin_access_error [string map {" " _} [lindex [split $message \n] 0]] -
  finish
}
if {![regexp {Complete (\d+) pins} $log -> accessed] || ![regexp {#macroNoAp\s*=\s*(\d+)} $log -> unreachable]} {
  result FAIL pin_access_report unparsed -
  finish
}
set all_pins [expr {2 * [llength [dict keys $pins]]}]
judge pin_access_pins $accessed [expr {$accessed == $all_pins}] $all_pins
judge pin_access_unreachable $unreachable [expr {$unreachable == 0}] 0

finish
