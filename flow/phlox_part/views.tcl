# =============================================================================
# views.tcl
# Partition abstract and timing view of one corner and mode
# =============================================================================

set corner       $::env(CORNER)
set mode         $::env(MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set part_views   $::env(PART_VIEWS)

array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner($corner).lib
set stage        $::env(PART_VIEW_STAGE)
read_db $::env(PART_BUILD)/$stage.odb

# The model would count the port driver into every arc, which hides hold
# misses at the top, so the partition SDC is read without set_driving_cell
if {![string match *.$mode.sdc $::env(PART_SDC)]} {
  error "PART_SDC $::env(PART_SDC) is not a $mode SDC"
}
set source [open $::env(PART_SDC)]
set filtered $part_views/phlox_part.$mode.views.sdc
set sink [open $filtered w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $source
close $sink

# A routed partition is timed on sign-off's extraction of its corner with its
# tree built, a placed one on estimates of that corner with ideal clocks
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $filtered
  set_propagated_clock [all_clocks]
  read_spef $::env(PART_BUILD)/extract/6_final/parasitics/$stdcell_corner($corner).spef
} else {
  read_sdc $filtered
  source [file dirname [info script]]/../corner_rc.tcl
  set_corner_rc $platform_dir $corner
  estimate_parasitics -placement
}

# write_timing_model counts source latency into every arc
set_clock_latency -source 0 [all_clocks]

# The raw model misses the derates and the set_max_delay bounds of the
# inputs, see flow/correct_models.sh
file mkdir $part_views/raw
write_timing_model -library_name phlox_part_${mode}_$corner -cell_name phlox_part \
  $part_views/raw/phlox_part_${mode}_$corner.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $part_views/phlox_part.abstract.lef
}
