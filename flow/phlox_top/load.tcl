# =============================================================================
# load.tcl
# Kit and partition views, stage database loading
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set part_views   $::env(PART_VIEWS)
set build_dir    $::env(TOP_BUILD)
set top_sdc      $::env(TOP_SDC)
set shift_sdc    [string map {.func.sdc .shift.sdc} $top_sdc]

source [file dirname [info script]]/../corner_rc.tcl

# Scan wires of R07 ran 2,000 um from the north pins to a partition on one
# sg13g2_buf_1 at 1.8 ns of slew, within Liberty's limit, and took 2.4 ns.
# The flow repairs every net to a tighter slew, which sign-off does not ask.
proc set_flow_limits {} {
  set_max_transition 1.0 [current_design]
}

# Slow corner only: every stage here repairs and reports setup
proc read_slow_libraries {} {
  global platform_dir sram_dir sram_macros part_views
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  }
  read_liberty $part_views/phlox_part_func_slow.lib
}

proc read_views {} {
  global platform_dir sram_dir sram_macros part_views
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_lef $part_views/phlox_part.lef
}

# The platform bars these from mapping and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc load_stage {database} {
  global platform_dir build_dir top_sdc dont_use_cells
  read_slow_libraries
  read_db $build_dir/$database
  read_sdc $top_sdc
  set_flow_limits
  set_corner_rc $platform_dir slow
  set_dont_use $dont_use_cells
}

# Slow and fast corners from the clock tree on, where hold is repaired too
proc load_stage_corners {database {tree_built 1}} {
  global platform_dir sram_dir sram_macros part_views build_dir top_sdc dont_use_cells
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $sram_macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  }
  read_liberty -corner slow $part_views/phlox_part_func_slow.lib
  read_liberty -corner fast $part_views/phlox_part_func_fast.lib
  read_db $build_dir/$database
  set ::clock_tree_built $tree_built
  read_sdc $top_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_flow_limits
  set_corners_rc $platform_dir {slow fast}
  set_dont_use $dont_use_cells
}

proc save_stage {database} {
  global build_dir
  write_db $build_dir/$database.tmp
  file rename -force $build_dir/$database.tmp $build_dir/$database
}
