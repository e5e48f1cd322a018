# Port margins of the design in the session, shared by both sides of the model check

# Margins in ps by port, clock and check, each from an ideal clock edge and an
# input delay of zero at the port, as write_timing_model takes them. A setup
# margin and an output delay are the period less the slack, a hold margin is
# the slack negated. Each clock is taken alone, so that no path is timed
# between clk and cfg_clk.
proc port_margins {inputs outputs} {
  set margins {}
  foreach clock {clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]

    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
      foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        if {![llength $ends]} continue
        set slack [get_property [lindex $ends 0] slack]
        dict set margins [list $port $clock $check] [expr {$side eq "max" ? $period - $slack : -$slack}]
      }
    }
    unset_input_delay -clock $clock [get_ports $inputs]

    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $outputs {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
      if {![llength $ends]} continue
      set slack [get_property [lindex $ends 0] slack]
      dict set margins [list $port $clock output] [expr {$period - $slack}]
    }
    unset_output_delay -clock $clock [get_ports $outputs]
  }
  return $margins
}

# Signal ports by direction, the clock ports left out
proc signal_ports {direction} {
  set names {}
  foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
    set name [get_full_name $port]
    if {$name ni {clk cfg_clk}} { lappend names $name }
  }
  return [lsort -dictionary $names]
}
