# Bump sites for the static drop analysis, one per 50 um for each rail. Both
# rails get the same array, centred on the die, and the VSS array is shifted
# by half a pitch in x only, so each rail has as many bumps and reaches near
# every edge. Each bump lands on the nearest M9 strap of its net. Prints the
# [power] sources lines of the sign-off configuration.
set bump_pitch 50.0
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $found]} { error "no M9 straps on $net_name" }
  return $found
}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $bump_pitch / 2) / $bump_pitch) + 1}]
set rows [expr {int($die_height / $bump_pitch) + 1}]
set x_start [expr {$die_x0 + ($die_width - ($columns - 0.5) * $bump_pitch) / 2}]
set y_start [expr {$die_y0 + ($die_height - ($rows - 1) * $bump_pitch) / 2}]

foreach {net shift} {VDD 0.0 VSS 0.5} {
  set points {}
  set strap_list [straps $net]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y_start + $row * $bump_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + ($column + $shift) * $bump_pitch}]
      set best {}
      set best_distance 1e9
      foreach strap $strap_list {
        lassign $strap x0 y0 x1 y1
        set cx [expr {min(max($x * $dbu, $x0), $x1)}]
        set cy [expr {min(max($y * $dbu, $y0), $y1)}]
        set distance [expr {hypot($cx - $x * $dbu, $cy - $y * $dbu)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $x0 $y0 $x1 $y1]
        }
      }
      lassign $best mx my x0 y0 x1 y1
      # Snap across the strap to its centre line, keep the position along it.
      if {$x1 - $x0 < $y1 - $y0} {
        set px $mx
        set py [expr {min(max($y, $y0 / double($dbu)), $y1 / double($dbu))}]
      } else {
        set px [expr {min(max($x, $x0 / double($dbu)), $x1 / double($dbu))}]
        set py $my
      }
      lappend points [format {["M9", %.3f, %.3f]} $px $py]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
