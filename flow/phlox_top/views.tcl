# =============================================================================
# views.tcl
# Top abstract and timing view of one corner and mode
# =============================================================================

set corner       $::env(CORNER)
set mode         $::env(MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set part_views   $::env(PART_VIEWS)
set top_views    $::env(TOP_VIEWS)
set build_dir    $::env(TOP_BUILD)

array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
read_liberty $part_views/phlox_part_${mode}_$corner.lib
read_db $build_dir/6_final.odb

# The model would count the port driver into every arc, so the SDC is read
# without set_driving_cell
if {![string match *.$mode.sdc $::env(TOP_SDC)]} {
  error "TOP_SDC $::env(TOP_SDC) is not a $mode SDC"
}
set source [open $::env(TOP_SDC)]
set filtered $top_views/phlox_top.$mode.views.sdc
set sink [open $filtered w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $source
close $sink

set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
read_spef $build_dir/extract/6_final/parasitics/$stdcell_corner($corner).spef
set_clock_latency -source 0 [all_clocks]

# The raw model misses the derates and the set_max_delay bounds of the
# inputs, see flow/correct_models.sh
file mkdir $top_views/raw
write_timing_model -library_name phlox_top_${mode}_$corner -cell_name phlox_top \
  $top_views/raw/phlox_top_${mode}_$corner.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $top_views/phlox_top.abstract.lef
}
