# =============================================================================
# corner_rc.tcl
# Wire estimates at the sign-off RC corners
# =============================================================================

# Sign-off extracts with the kit's rules and scales all wire capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one (the C_UNIT of its
# corner SPEF files), so the platform's estimates take the same factors.
# Resistance keeps its nominal value, as in sign-off.
set corner_cap_scale {slow 1.12 typ 1.00 fast 0.88}

proc apply_platform_rc {platform_dir scale extra_args} {
  set source [open $platform_dir/setRC.tcl]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [lrange $line 1 end]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $scale}]
    }
    [lindex $line 0] {*}$words {*}$extra_args
  }
  close $source
}

# A session with one corner, named for its scale only
proc set_corner_rc {platform_dir corner} {
  global corner_cap_scale
  apply_platform_rc $platform_dir [dict get $corner_cap_scale $corner] {}
}

# A session with defined corners
proc set_corners_rc {platform_dir corners} {
  global corner_cap_scale
  foreach corner $corners {
    apply_platform_rc $platform_dir [dict get $corner_cap_scale $corner] [list -corner $corner]
  }
}
