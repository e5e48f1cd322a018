# Global and detailed routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
load_checkpoint 6_cts
set_dont_use $dont_use
set_wire_rc -clock -layer M5

# Layers
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry supply only.
# With a flat 0.25 the detailed router met some 8,000 end-of-line faults on
# M2 in its first pass and took half an hour a pass, while M4 to M7 stayed
# nearly empty. M2 and M3 are reserved more, and the upper layers less.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
write_checkpoint 7_1_global_route

# Repair on global-route parasitics
# Shift paths are repaired too, as at the clock tree. The repair runs
# without incremental routing, which stopped with GRT-0228 here, and the
# whole design is routed globally again afterwards in a few seconds.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
estimate_parasitics -global_routing
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_repair.rpt -verbose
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
# The router stops after its pass 3, the fourth, with whatever faults are left, so
# that a first pass of the whole flow ends in a known time.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 3 -verbose 1
check_antennas -report_file $report_dir/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 50 "the design has unrouted nets"
}
write_checkpoint 7_route
