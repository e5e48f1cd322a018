# Fill, final database, DEF and netlist
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
load_checkpoint 7_9_eco

# The pin clearances of the fourth eco round have served the router. They go,
# so that the abstract shows the space above each pin as free.
set block [ord::get_db_block]
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 91 "[llength $obstructions] pin clearances removed"

# Fill
# Fillers only, in each Vt, since the placer fills each gap with the implant
# of its neighbours. Decap cells placed after routing can break spacing to
# the wires on M1, so the stage adds none.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_connections

write_checkpoint 6_final
write_def $result_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $result_dir/6_final.v

# Extracted timing
# The SPEF is read into each scene, since extract_parasitics annotates one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/6_final.spef
}
utl::redirectFileBegin $report_dir/final_summary.rpt
report_slack_summary
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -format end > $report_dir/final_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report_dir/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -endpoint_path_count 1 \
  -format end > $report_dir/final_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report_dir/final_hold.rpt

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $report_dir/final.png
