# =============================================================================
# load.tcl
# Kit views and stage database loading
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macro   RM_IHPSG13_1P_512x32_c2_bm_bist
set build_dir    $::env(PART_BUILD)
set part_sdc     $::env(PART_SDC)

source [file dirname [info script]]/../corner_rc.tcl

# Slow corner only: every stage here repairs and reports setup
proc read_slow_libraries {} {
  global platform_dir sram_dir sram_macro
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_macro}_slow_1p08V_125C.lib
}

proc load_stage {database} {
  global platform_dir build_dir part_sdc
  read_slow_libraries
  read_db $build_dir/$database
  read_sdc $part_sdc
  set_corner_rc $platform_dir slow
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Slow and fast corners from the clock tree on, where hold is repaired too
proc load_stage_corners {database {tree_built 1}} {
  global platform_dir sram_dir sram_macro build_dir part_sdc
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_dir/lib/${sram_macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_dir/lib/${sram_macro}_fast_1p32V_m55C.lib
  read_db $build_dir/$database
  set ::clock_tree_built $tree_built
  read_sdc $part_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_corners_rc $platform_dir {slow fast}
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {database} {
  global build_dir
  write_db $build_dir/$database.tmp
  file rename -force $build_dir/$database.tmp $build_dir/$database
}
