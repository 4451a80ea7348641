# =============================================================================
# handoff_sdc.tcl
# Constraints of one mode and corner written out resolved
# =============================================================================

# The project's SDC files take the mean clock arrival from a procedure of the
# sign-off installation. Written from a timed session, the port delays carry
# the reference pin that the procedure found, so the hand-off needs no tool.
# The session holds one corner with sign-off's SPEF, so the procedure names
# the register nearest the mean at that corner. A file for all three corners
# at once cannot name a register within 5 ps of the mean at each of them on
# every layout: on the top of run R18 the best one lay +5.17 ps off at the
# typical corner. So each corner has its file.
set level        $::env(HANDOFF_LEVEL)
set mode         $::env(HANDOFF_MODE)
set only_corner  $::env(HANDOFF_CORNER)
set build_dir    $::env(HANDOFF_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Partition timing model read by the top, with %s for the corner. Sign-off
# reads the func model in both modes
set part_model   $build_dir/../phlox_part/views/phlox_part_func_%s.lib

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The kit's fast standard cells are characterized at -40 C, its SRAMs at -55 C
#        corner  standard cells    SRAMs
set all_corners {
  slow    slow_1p08V_125C   slow_1p08V_125C
  typ     typ_1p20V_25C     typ_1p20V_25C
  fast    fast_1p32V_m40C   fast_1p32V_m55C
}
set corners {}
foreach {corner cells sram} $all_corners {
  if {$corner eq $only_corner} {
    lappend corners $corner $cells $sram
  }
}
if {![llength $corners]} {
  puts "HANDOFF_SDC FAIL: no corner $only_corner"
  exit 1
}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
            RM_IHPSG13_1P_256x32_c2_bm_bist}

define_corners {*}[lmap {corner cells sram} $corners {set corner}]
foreach {corner cells sram} $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram.lib
  }
  if {$level eq "phlox_top"} {
    read_liberty -corner $corner [format $part_model $corner]
  }
}

# -----------------------------------------------------------------------------
# Layout and parasitics
# -----------------------------------------------------------------------------

# Each SPEF is read with its own divider, as sign-off reads it
read_db $build_dir/6_final.odb
foreach {corner cells sram} $corners {
  set spef $build_dir/extract/6_final/parasitics/$cells.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PHLOX_ROOT)/flow/sdc/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Residual of each named register at each corner, for the log
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock register
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict get [::clock_arrival::at_vertex \
    [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1] $clock]
  dict for {corner mean} $means {
    set arrival [dict get $arrivals $corner]
    puts [format "REFERENCE %-8s %-4s mean %.6f ns  arrival %.6f ns  residual %+.2f ps  %s" \
      $clock $corner [expr {$mean * 1e9}] [expr {$arrival * 1e9}] \
      [expr {($arrival - $mean) * 1e12}] $register]
  }
}

write_sdc -no_timestamp $::env(HANDOFF_DIR)/$level.$mode.$only_corner.resolved.sdc
