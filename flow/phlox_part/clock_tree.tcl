# =============================================================================
# clock_tree.tcl
# Clock trees, then setup and hold repair
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage_corners 3_3_detail_place.odb 0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks. Left to itself the tool drives every level with
# sg13g2_buf_16, which took a third of the power in P0. A leaf cluster loads
# its buffer with about 45 fF (eight clock pins of 2.9 fF and 60 um of wire),
# so sg13g2_buf_4 drives the leaves and sg13g2_buf_8 the levels above.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets against the built tree
# -----------------------------------------------------------------------------

# The SDC takes the mean register arrival as reference, so it is read again
# once the tree exists
set ::clock_tree_built 1
read_sdc $part_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100

# Shift paths need hold repair as well, so both test controls are freed for
# the hold pass
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -repair_tns 100
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/reports/4_1_clock_tree.rpt
file mkdir [file dirname $report]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report

save_stage 4_1_clock_tree.odb
