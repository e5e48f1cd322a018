# Global and detailed routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
load_checkpoint 6_1_shift_hold
set_dont_use $dont_use
set_wire_rc -clock -layer M5

set_routing_resources
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
write_checkpoint 7_1_global_route

# Repair on global-route parasitics
# The repair runs inside incremental routing, so that only the nets it
# touches are routed again. In route-3 it ran outside, and the full global
# route that followed moved the cmul paths from -0.01 to -46 ps. Setup gets
# a margin for the difference between global-route and extracted wires.
# Shift paths are repaired too, as at the clock tree.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
estimate_parasitics -global_routing
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
global_route -start_incremental
# Long scan chain wires after the reorder by clock leaf passed here and
# missed the 320 ps slew limit on 65 SI pins once extracted (signoff-1), so
# slew and load are repaired to 80% of their limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
# The repair's buffers can leave a few gcells over capacity that the
# incremental route does not clear (2 on M2 in release-11, after a full
# route with none), so overflow is reported here and left to the detailed
# router, whose faults are counted after every pass.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/congestion_repair.rpt

# A second round takes the few paths whose nets the first round's
# legalization and rerouting moved (one endpoint at -14.5 ps in the trial on
# route-3's database).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/congestion_repair_2.rpt
read_constraints
estimate_parasitics -global_routing

utl::redirectFileBegin $report_dir/grt_summary.rpt
report_slack_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/grt_hold.rpt
write_checkpoint 7_2_repaired

# Antennas
# The kit's technology LEF has no antenna rules, so check_antennas has
# nothing to find and no diodes are inserted. It still runs after routing.

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $report_dir/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 50 "the design has unrouted nets"
}
write_checkpoint 7_route
