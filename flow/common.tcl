# Loading and checking shared by the openroad stages
source [file join [file dirname [info script]] settings.tcl]

set result_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $report_dir
set_thread_count $threads

proc load_libraries {{corners {slow fast}}} {
  source $::platform_dir/liberty_suppressions.tcl
  # The kit's FF and SS views of a few XOR and half-adder cells group their
  # arcs differently. OpenSTA warns for each and times the fast corner from
  # the arcs that match, which is what we want.
  suppress_message STA 1111
  # The SRAM's typical view is read into both corners on purpose.
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::macro_lib
  }
}

# Stages through placement time setup alone, so they read the slow corner.
proc load_checkpoint {name {corners {slow fast}}} {
  load_libraries $corners
  read_db $::result_dir/$name.odb
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
  read_constraints
  set_parasitic_layers
}

# A constraint that matches nothing only warns in OpenSTA, so the warning
# stops the stage here.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*(?:not found|matched no|no .* objects).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 1 "constraints match nothing:\n[join $unmatched \n]"
  }
}

proc set_parasitic_layers {} {
  source $::platform_dir/setRC.tcl
  dict for {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

# Every endpoint must be timed, and every input and output must have a delay.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp {Warning: There (is|are) [0-9]+} $log]} {
    utl::error FLW 2 "timing checks are incomplete, see check_setup above"
  }
}

# Supply pins of every instance must be on VDD or VSS.
proc check_supply_connections {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins are not connected, first: [lrange $open 0 9]"
  }
}

# Every macro is placed inside the core, on the manufacturing grid, and
# apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0 || ![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 4 "illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 5 "[llength $macros] macros placed legally"
}

# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry supply only.
# The detailed router and pin access take the same range from here; their own
# layer options are deprecated.
# With a flat 0.25 the detailed router met some 8,000 end-of-line faults on
# M2 in its first pass and took half an hour a pass, while M4 to M7 stayed
# nearly empty. M2 and M3 are reserved more, and the upper layers less.
proc set_routing_resources {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.15
}

proc write_checkpoint {name} {
  write_db $::result_dir/$name.odb
}

# A synchronizer's first stage must feed its second stage alone, so no chain
# ends on a flop that takes data from the other clock. Such a flop trades
# places with the one before it.
proc takes_from {inst registers} {
  foreach cell [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells -flat] {
    set source [sta::sta_to_db_inst $cell]
    if {$source ne "NULL" && [dict exists $registers [$source getName]]} { return 1 }
  }
  return 0
}

proc clear_end {members registers} {
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [takes_from [lindex $members $last] $registers]} { incr last -1 }
  return [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

# Useful skew
# A delay buffer ahead of a capture register's clock pin moves its capture
# edge later by the buffer's delay and takes as much from the paths that the
# register launches and from the hold slack at its D pin. Each setup endpoint
# under threshold_ps whose register keeps keep_ps of both gets one. The
# endpoints are read before any edit, since an edit leaves the path objects
# of the timer stale. Returns the number of registers delayed.
proc delay_capture_clocks {threshold_ps keep_ps buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $threshold_ps -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    lappend candidates [list [get_full_name $endpoint] [get_full_name [get_cells -of_objects $endpoint]] \
      [get_property $path slack]]
  }
  set skewed 0
  foreach candidate $candidates {
    lassign $candidate endpoint cell slack
    set output [get_pins -quiet $cell/QN]
    set clock [get_pins -quiet $cell/CLK]
    if {$output eq "" || $clock eq ""} {
      utl::warn FLW 70 "$endpoint is not the D pin of a flop, left as it is"
      continue
    }
    set launch [get_property $output slack_max]
    set hold [get_property [get_pins $endpoint] slack_min]
    if {$launch < $keep_ps || $hold < $keep_ps} {
      utl::warn FLW 71 [format "%s keeps %.1f ps of launch and %.1f ps of hold slack, too little to delay its clock" $cell $launch $hold]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -net [[$iterm getNet] getName] -load_pins [list $cell/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$skewed -net_name ${prefix}_$skewed
    utl::info FLW 72 [format "%s: setup %.1f ps, launch %.1f ps, hold %.1f ps; clock delayed" $cell $slack $launch $hold]
    incr skewed
  }
  return $skewed
}
