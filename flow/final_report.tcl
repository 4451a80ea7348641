# =============================================================================
# final_report.tcl
# Timing report of a final database at both corners
# =============================================================================

source $::env(LEVEL_FLOW)/load.tcl
load_stage_corners $::env(REPORT_STAGE).odb

# Each corner reads sign-off's own extraction, so these figures are the ones
# that sign-off's slack check starts from
set parasitics $build_dir/extract/$::env(REPORT_STAGE)/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# Port budgets count from the mean clock arrival, which the SDC measures when
# it is read, so it is read again over the extracted clock nets
if {[info exists top_sdc]} {
  read_sdc $top_sdc
} else {
  read_sdc $part_sdc
}
set_propagated_clock [all_clocks]

set report $build_dir/reports/$::env(REPORT_STAGE).rpt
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
