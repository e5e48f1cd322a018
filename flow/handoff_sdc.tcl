# One mode's constraints in plain SDC for the SoC
source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find on the routed tree with its extracted wires, so the
# parasitics are read before them.
set ::clock_tree_built 1
load_libraries {slow fast}
read_db $result_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/6_final.spef
}
read_constraints

write_sdc -no_timestamp -digits 3 $sdc_out

# Header
# The reference pins that write_sdc gives stand for these mean arrivals.
set header [list "# eddy_dfs $mode constraints, written by flow/handoff_sdc.tcl (write_sdc) from constraints/$mode.sdc"]
foreach clock {clk cfg_clk} {
  set arrivals {}
  foreach corner {slow fast} {
    lappend arrivals "[format %.1f [mean_clock_arrival $clock $corner]] ps at $corner"
  }
  lappend header "# mean arrival of $clock at its registers: [join $arrivals {, }]"
}
set in [open $sdc_out]
set text [read $in]
close $in
set out [open $sdc_out w]
puts $out [join $header \n]
puts -nonewline $out $text
close $out
