# =============================================================================
# global_route.tcl
# Global routing, repair on routed estimates and antennas
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage_corners 4_1_clock_tree.odb

# -----------------------------------------------------------------------------
# Routing model
# -----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the largest share
# of its tracks free. The east records and bins cross the middle of the
# spine on the horizontal layers, which overflowed there with half of
# Metal3 held back, so Metal3 and Metal5 give more.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

set congestion $build_dir/reports/5_1_congestion.rpt
file mkdir [file dirname $congestion]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------

# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's estimate, which put long spine nets over their slew and capacitance
# limits, so both are repaired with a margin
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.2

# In shift mode the reset pins reach every flop through the reset_sync
# bypass within one core period, a path that the func constraints leave
# untimed, so it gets a setup pass of its own
read_sdc $shift_sdc
repair_timing -setup -repair_tns 100
read_sdc $top_sdc
set_propagated_clock [all_clocks]

unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -repair_tns 100
set_case_analysis 0 [get_ports {scan_en test_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The partition abstract carries the antenna figures of its pins, so the
# checker counts the gates behind each partition input as its own
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $build_dir/reports/5_1_global_route.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 2 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3 >> $report

save_stage 5_1_global_route.odb
