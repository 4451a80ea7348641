# =============================================================================
# handoff_sdc.tcl
# Constraints of one mode written out resolved
# =============================================================================

# The project's SDC files take the mean clock arrival from a procedure of the
# sign-off installation. Written from a timed session, the port delays carry
# the reference pin that the procedure found, so the hand-off needs no tool.
set level        $::env(HANDOFF_LEVEL)
set mode         $::env(HANDOFF_MODE)
set build_dir    $::env(HANDOFF_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram_dir/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
if {$level eq "phlox_top"} {
  read_liberty $build_dir/../phlox_part/views/phlox_part_${mode}_slow.lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(PHLOX_ROOT)/flow/sdc/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$level.$mode.resolved.sdc
