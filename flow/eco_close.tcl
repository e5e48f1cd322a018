# Decision of a closing eco round
# The detailed router does not repeat exactly at 12 threads (run release-4:
# 20,405 against 20,415 faults in the first pass on identical input), so the
# four fixed rounds can end a few ps either side of zero: release-4's
# build ended at -15.2 ps setup where release-3's, from the same databases
# up to global route, ended at +9.0 ps. A closing round reads ECO_FROM with
# the SPEF that eco_route.tcl extracted from it and writes
# ECO_STAGE_action.txt with one of:
#   unchanged  worst setup slack at SS and worst hold slack at FF are both
#              at least zero; the database passes on as it is
#   setup      setup misses and hold meets: round three's useful skew and
#              setup repair (eco_skew.tcl)
#   hold       hold misses: round two's repair, hold first (eco.tcl)
# followed by the two slacks in ps. The Makefile runs the round's repair
# and reroute from it.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
load_checkpoint $eco_from
set_wire_rc -clock -layer M5
set spef $result_dir/${eco_from}.spef
if {![file exists $spef]} {
  utl::error FLW 80 "$spef is missing: the round cannot be judged on extracted parasitics"
}
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

utl::redirectFileBegin $report_dir/${eco_stage}_decision.rpt
report_slack_summary
utl::redirectFileEnd

set setup_ps [worst_slack -max]
set hold_ps [worst_slack -min]
foreach {kind value} [list setup $setup_ps hold $hold_ps] {
  if {![string is double -strict $value]} {
    utl::error FLW 81 "worst $kind slack could not be read ($value)"
  }
}
if {$hold_ps < 0} {
  set action hold
} elseif {$setup_ps < 0} {
  set action setup
} else {
  set action unchanged
}
set out [open $result_dir/${eco_stage}_action.txt w]
puts $out [format "%s setup %.2f hold %.2f" $action $setup_ps $hold_ps]
close $out
utl::info FLW 82 [format "%s: worst setup %.2f ps, worst hold %.2f ps: %s" $eco_from $setup_ps $hold_ps $action]
