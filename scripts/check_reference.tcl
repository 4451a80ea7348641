# =============================================================================
# check_reference.tcl
# Reference register residual in one sign-off corner
# =============================================================================

proc fail {message} {
  puts "REFERENCE FAIL: $message"
  exit 1
}

set root       [file normalize [file join [file dirname [info script]] ..]]
set level      $::env(REFERENCE_LEVEL)
set mode       $::env(REFERENCE_MODE)
set corner     $::env(REFERENCE_CORNER)
set build_dir  $::env(REFERENCE_BUILD)
set part_model $::env(REFERENCE_PART_MODEL)
set resolved   $::env(REFERENCE_RESOLVED)
set rows_file  $::env(REFERENCE_ROWS)

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# The kit's fast standard cells are characterized at -40 C, its SRAMs at -55 C
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} { fail "corner '$corner' is not slow, typ or fast" }

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
if {$level eq "phlox_top"} {
  lappend libraries [format $part_model $corner]
}

set database $build_dir/6_final.odb
set spef     $build_dir/extract/6_final/parasitics/$cell_corner($corner).spef
set sdc      $root/flow/sdc/$level.$mode.sdc
foreach file [list {*}$libraries $database $spef $sdc $resolved] {
  if {![file isfile $file]} { fail "missing file $file" }
}

# -----------------------------------------------------------------------------
# Session as sign-off sets it up
# -----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $database

# The SPEF is read with its own divider, as sign-off reads it
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Keep the means that the SDC's own at_mean_arrival calls measure, since
# those are the figures that sign-off counts the port delays from. The SDC
# sources the procedure again, which drops a trace on it, so the trace is
# laid again after every source.
set sdc_means {}
proc keep_means {command code result operation} {
  lassign $result name pins means
  if {$code == 0 && [dict size $means]} { dict set ::sdc_means $name $means }
}
proc watch_means {args} {
  if {[info commands ::clock_arrival::measure] eq ""} return
  if {"keep_means" ni [join [trace info execution ::clock_arrival::measure]]} {
    trace add execution ::clock_arrival::measure leave keep_means
  }
}
watch_means
trace add execution source leave watch_means
cd $root
source $sdc
trace remove execution source leave watch_means
trace remove execution ::clock_arrival::measure leave keep_means

# -----------------------------------------------------------------------------
# Reference pins of the resolved file
# -----------------------------------------------------------------------------

set references {}
set handle [open $resolved]
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp -- {-reference_pin} $line]} continue
  if {![regexp -- {-clock \[get_clocks (\{[^\}]*\}|\S+)\] .*-reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} \
          $line -> clock pin]} {
    fail "unparsed line in $resolved: $line"
  }
  dict set references [lindex $clock 0] [lindex $pin 0] 1
}
close $handle

# -----------------------------------------------------------------------------
# Mean, arrival and residual
# -----------------------------------------------------------------------------

# Missing figures are written as '-' for the caller to fail on
set rows [open $rows_file w]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [sta::get_name $clock]
  lassign [::clock_arrival::measure $name] name pins means
  set count [dict size $pins]
  set mean -
  if {[dict exists $::sdc_means $name]} {
    set mean [expr {[lindex [dict values [dict get $::sdc_means $name]] 0] * 1e9}]
    set again [expr {[lindex [dict values $means] 0] * 1e9}]
    if {abs($again - $mean) > 1e-6} { fail "$name: mean moved from $mean ns to $again ns after the SDC" }
  }
  if {![dict exists $references $name]} {
    puts $rows [join [list $level $mode $name $corner $count $mean - - -] \t]
    continue
  }
  foreach register [dict keys [dict get $references $name]] {
    set arrival -
    set residual -
    set pin [get_pins -quiet $register]
    if {[llength $pin] == 1} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $times $name]} {
        set arrival [expr {[lindex [dict values [dict get $times $name]] 0] * 1e9}]
        if {$mean ne "-"} { set residual [expr {$arrival - $mean}] }
      }
    }
    puts $rows [join [list $level $mode $name $corner $count $mean $arrival $residual $register] \t]
  }
}
close $rows
puts "REFERENCE: $level $mode $corner done"
