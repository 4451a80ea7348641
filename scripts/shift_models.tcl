# =============================================================================
# shift_models.tcl
# Scan shift timing of one level, netlist or model
# =============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "SHIFT_MODELS FAIL: $message"
  exit 1
}

set action [setting SHIFT_ACTION]
set root   [file normalize [file join [file dirname [info script]] ..]]

# Sign-off names its SPEF files after the standard-cell corner. The kit's
# fast standard cells are characterized at -40 C, its SRAMs at -55 C.
array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set level_srams {
  phlox_part {RM_IHPSG13_1P_512x32_c2_bm_bist}
  phlox_top  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}

# The timer gives 1e30 for a missing arrival or required time
set no_time 1e6

# =============================================================================
# Session settings
# =============================================================================

proc session_settings {} {
  global level corner mode build work data_file platform_dir sram_dir

  set mode      [setting SHIFT_MODE shift]
  set level     [setting SHIFT_LEVEL]
  set corner    [setting SHIFT_CORNER]
  set build     [setting SHIFT_BUILD]
  set work      [setting SHIFT_WORK]
  set data_file [setting SHIFT_DATA]

  if {$level ni {phlox_part phlox_top}} { fail "level '$level' is neither phlox_part nor phlox_top" }
  if {$corner ni {slow typ fast}} { fail "corner '$corner' is not slow, typ or fast" }
  if {$mode ni {func shift}} { fail "mode '$mode' is neither func nor shift" }
  foreach {name value} [list SHIFT_BUILD $build SHIFT_WORK $work SHIFT_DATA $data_file] {
    if {$value eq ""} { fail "$name is not set" }
  }

  set platform_dir [setting FLOW_HOME]/platforms/ihp-sg13g2
  set sram_dir     [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} { fail "missing file $file" }
  }
}

# The SDC of the mode without set_driving_cell, as the views were written.
# Each session writes its own copy, since four run side by side.
proc filtered_sdc {kind} {
  global root level corner mode work
  set sdc $root/flow/sdc/$level.$mode.sdc
  require_files [list $sdc]
  set filtered $work/${level}_${corner}_$kind.sdc
  set source [open $sdc]
  set sink [open $filtered.tmp w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sink $line
    }
  }
  close $source
  close $sink
  file rename -force $filtered.tmp $filtered
  return $filtered
}

proc model_file {name} {
  global build corner mode
  return $build/$name/views/${name}_${mode}_$corner.lib
}

# A model of another mode or corner copied under this name is refused
proc check_model {file name} {
  global corner mode
  set stream [open $file]
  set head [read $stream 4096]
  close $stream
  if {![regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} $head -> library]} {
    fail "no library name in $file"
  }
  if {$library ne "${name}_${mode}_$corner"} {
    fail "$file holds library $library, not ${name}_${mode}_$corner"
  }
}

# =============================================================================
# Netlist session (A)
# =============================================================================

proc run_netlist {} {
  global level corner build platform_dir sram_dir stdcell_corner sram_corner level_srams

  set netlist $build/$level/6_final.v
  set spef    $build/$level/extract/6_final/parasitics/$stdcell_corner($corner).spef
  set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  set libraries [list $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
  foreach macro $level_srams($level) {
    lappend lefs $sram_dir/lef/$macro.lef
    lappend libraries $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  if {$level eq "phlox_top"} {
    set part_model [model_file phlox_part]
    lappend lefs $build/phlox_part/views/phlox_part.lef
    lappend libraries $part_model
  }
  require_files [list $netlist $spef {*}$lefs {*}$libraries]
  if {$level eq "phlox_top"} {
    check_model $part_model phlox_part
  }

  # ---------------------------------------------------------------------------
  # Netlist and parasitics
  # ---------------------------------------------------------------------------

  # The LEF blocks let at_mean_arrival leave the macros out, as in the views
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $level
  check_linked

  read_spef $spef
  check_annotation

  # ---------------------------------------------------------------------------
  # Constraints
  # ---------------------------------------------------------------------------

  set ::clock_tree_built 1
  read_sdc [filtered_sdc netlist]
  set_propagated_clock [all_clocks]

  # The reference registers must exist, or the port delays are unanchored
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      fail "at_mean_arrival $clock names no reference pin on the netlist"
    }
    puts "SHIFT_MODELS: at_mean_arrival $clock on the netlist: $words"
  }

  write_data netlist $netlist
}

proc check_linked {} {
  set black_boxes {}
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
      lappend black_boxes [get_full_name $cell]
    }
  }
  if {[llength $black_boxes]} {
    fail "[llength $black_boxes] cells have no Liberty: [lrange $black_boxes 0 4]"
  }
}

# Drivers without a load, such as the tree's dummy clock loads, have no wire
# in the extraction, so only unannotated drivers with a load are counted
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set list ""
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set list missing
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set list partial
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$list eq ""} {
      fail "unparsed parasitic annotation line: $line"
    } else {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [sta::get_port_pin [get_ports -quiet $name]] }
      if {$pin eq "" || $pin eq "NULL"} { fail "unparsed parasitic annotation line: $line" }
      if {$list eq "partial" || [has_load $pin]} { lappend missing $name }
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers with a load not fully annotated: [lrange $missing 0 4]"
  }
}

proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

# =============================================================================
# Model session (B)
# =============================================================================

proc run_model {} {
  global level corner build work platform_dir

  set model   [setting SHIFT_MODEL [model_file $level]]
  set lef     $build/$level/views/$level.lef
  set netlist $build/$level/6_final.v
  set tech    $platform_dir/lef/sg13g2_tech.lef
  require_files [list $model $lef $netlist $tech]
  check_model $model $level

  # ---------------------------------------------------------------------------
  # Wrapper
  # ---------------------------------------------------------------------------

  set wrapper ${level}_wrapper
  set wrapper_file $work/${level}_${corner}_wrapper.v
  write_wrapper $netlist $level $wrapper $wrapper_file

  read_lef $tech
  read_lef $lef
  read_liberty $model
  read_verilog $wrapper_file
  link_design $wrapper
  check_linked

  # ---------------------------------------------------------------------------
  # Constraints
  # ---------------------------------------------------------------------------

  # The wrapper has no wire, so the propagated clock reaches the model's pin
  # at 0 and the insertion delay comes from the model's arcs alone. An ideal
  # clock would be wrong here: OpenSTA then takes the model's clock tree path
  # off every check and output arc, as for ideal registers inside.
  set ::clock_tree_built 1
  read_sdc [filtered_sdc model]
  set_propagated_clock [all_clocks]

  # With no register in the wrapper, at_mean_arrival gives the clock alone
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    if {$words ne [list -clock $clock]} {
      fail "at_mean_arrival $clock gives '$words' on the wrapper, not '-clock $clock'"
    }
  }

  write_data model $model
}

proc write_wrapper {netlist level wrapper file} {
  set stream [open $netlist]
  set state search
  set port_text ""
  set lines {}
  set names {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    switch -- $state {
      search {
        if {[regexp "^module\\s+$level\\s*\\((.*)$" $line -> rest]} {
          set state ports
          set line $rest
        } else {
          continue
        }
      }
      declarations {
        if {[regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;$} $line -> direction range name]} {
          lappend lines "  [join [list $direction {*}[string trim $range] $name]];"
          lappend names $name
          continue
        }
        if {$line eq ""} continue
        break
      }
    }
    if {$state eq "ports"} {
      append port_text " $line"
      if {[string first ");" $port_text] >= 0} { set state declarations }
    }
  }
  close $stream
  if {$state ne "declarations" || ![llength $names]} { fail "no port declarations of module $level in $netlist" }

  set ports [lmap port [split [string range $port_text 0 [string first ");" $port_text]-1] ,] {string trim $port}]
  if {[lsort $names] ne [lsort $ports]} {
    fail "the port list and the declarations of $level in $netlist differ"
  }
  set connections [lmap name $names {string cat "    .$name" "($name)"}]

  set sink [open $file.tmp w]
  puts $sink "module $wrapper ([join $names {, }]);"
  puts $sink [join $lines \n]
  puts $sink ""
  puts $sink "  $level u_model ("
  puts $sink [join $connections ",\n"]
  puts $sink "  );"
  puts $sink "endmodule"
  close $sink
  file rename -force $file.tmp $file
}

# =============================================================================
# Figures of both sessions
# =============================================================================

# Every data port, that is every port but the clocks and those held by
# case analysis in either mode
proc port_sets {} {
  set excluded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set excluded [get_full_name $source] 1
    }
  }
  foreach name {scan_en test_mode} {
    dict set excluded $name 1
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![dict exists $excluded [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  return [list $inputs [all_outputs]]
}

# Every figure is a time at the port itself, so neither session needs the
# other's clock arrivals. At an input it is the latest required time for
# setup and the earliest for hold (slack plus or less the port's own
# arrival), per capturing clock and data edge. At an output it is the latest
# and earliest arrival per launching clock and edge, less the arrival at the
# start where a path starts at an input port, since the port delays of the
# netlist count from a reference register and those of the wrapper from the
# clock edge.
proc port_figures {} {
  set figures {}
  lassign [port_sets] inputs outputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach rf {rise fall} {
        foreach side {max min} figure {input_setup input_hold} {
          foreach path_end [find_timing_paths -${rf}_from $port -to $clock -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
            set value [expr {$side eq "max" ? $slack + $arrival : $arrival - $slack}]
            set figures [keep $figures [get_name $clock] $figure $name $rf \
                           [expr {$side eq "max" ? "min" : "max"}] $value]
          }
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach rf {rise fall} {
        foreach side {max min} figure {output_max_arrival output_min_arrival} {
          foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            set points [get_property $path_end points]
            set value [get_property [lindex $points end] arrival]
            set start [get_property [lindex $points 0] pin]
            if {[$start is_top_level_port]} {
              set value [expr {$value - [get_property [lindex $points 0] arrival]}]
            }
            set figures [keep $figures [get_name $clock] $figure $name $rf $side $value]
          }
        }
      }
    }
  }
  return $figures
}

proc keep {figures clock figure port rf pick value} {
  if {![string is double -strict $value] || abs($value) > $::no_time} {
    fail "unparsed or missing $figure figure '$value' of $port $rf on $clock"
  }
  set key [list $clock $figure $port $rf]
  if {[dict exists $figures $key]} {
    set value [tcl::mathfunc::$pick $value [dict get $figures $key]]
  }
  dict set figures $key $value
  return $figures
}

proc write_data {kind source} {
  global level corner mode data_file
  set figures [port_figures]
  if {![dict size $figures]} { fail "no port of $level has a timed path in $mode mode" }
  set stream [open $data_file.tmp w]
  puts $stream [list session $level $corner $mode $kind $source]
  dict for {key value} $figures {
    puts $stream [list figure {*}$key [format %.5f $value]]
  }
  puts $stream complete
  close $stream
  file rename -force $data_file.tmp $data_file
  puts "SHIFT_MODELS: $level $corner $kind, [dict size $figures] figures written to $data_file"
}

# =============================================================================
# Comparison table (tclsh)
# =============================================================================

# The excess is the slack that the model reads beyond the netlist at one
# port, clock and edge. A model may read less slack than its netlist, up to
# the margin, but never more.
set excess_margin 0.020
array set excess_sign {
  input_setup        +1
  input_hold         -1
  output_max_arrival -1
  output_min_arrival +1
}
set figure_order {input_setup input_hold output_max_arrival output_min_arrival}

# An output table serves both the late and the early arrival, see the
# correction below
array set excess_allowed {
  input_setup        0.0
  input_hold         0.0
  output_max_arrival 0.0005
  output_min_arrival 0.0005
}

proc read_data {file} {
  if {![file isfile $file]} { fail "missing session data $file" }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines end] ne "complete"} { fail "session data $file is incomplete" }
  set data {}
  foreach line [lrange $lines 0 end-1] {
    set fields [lassign $line kind]
    switch -- $kind {
      session {
        if {[llength $fields] != 5} { fail "unparsed session record in $file: $line" }
        dict set data session $fields
      }
      figure {
        if {[llength $fields] != 5} { fail "unparsed figure record in $file: $line" }
        set value [lindex $fields end]
        if {![string is double -strict $value]} { fail "unparsed figure in $file: $line" }
        dict set data figure [lrange $fields 0 3] $value
      }
      default { fail "unparsed record in $file: $line" }
    }
  }
  if {![dict exists $data session] || ![dict exists $data figure]} { fail "session data $file holds no figure" }
  return $data
}

# Excess per port of one netlist and model pair, keyed as the figures are.
# Both sessions must time exactly the same ports, clocks and edges.
proc pair_excess {netlist_file model_file} {
  global excess_sign
  set netlist [read_data $netlist_file]
  set model [read_data $model_file]
  lassign [dict get $netlist session] level corner mode
  lassign [dict get $model session] model_level model_corner model_mode
  if {$model_level ne $level || $model_corner ne $corner || $model_mode ne $mode} {
    fail "$netlist_file and $model_file hold different sessions"
  }
  set a [dict get $netlist figure]
  set b [dict get $model figure]
  set only_a [lmap key [dict keys $a] {expr {[dict exists $b $key] ? [continue] : $key}}]
  set only_b [lmap key [dict keys $b] {expr {[dict exists $a $key] ? [continue] : $key}}]
  if {[llength $only_a] || [llength $only_b]} {
    fail "$level $corner $mode: [llength $only_a] figures only on the netlist ([lrange $only_a 0 2]),\
          [llength $only_b] only on the model ([lrange $only_b 0 2])"
  }
  set excess {}
  dict for {key value} $a {
    set figure [lindex $key 1]
    dict set excess $key [expr {$excess_sign($figure) * ([dict get $b $key] - $value)}]
  }
  return [list $level $corner $mode $excess]
}

proc write_table {} {
  global excess_margin excess_allowed figure_order
  set pairs [setting SHIFT_PAIRS]
  if {![llength $pairs]} { fail "SHIFT_PAIRS names no session data" }

  set rows {}
  set misses {}
  foreach {netlist_file model_file} $pairs {
    lassign [pair_excess $netlist_file $model_file] level corner mode excess
    foreach clock {clk ring_clk} {
      foreach figure $figure_order {
        set values {}
        set worst ""
        set count 0
        dict for {key value} $excess {
          lassign $key key_clock key_figure port rf
          if {$key_clock ne $clock || $key_figure ne $figure} continue
          lappend values $value
          if {$worst eq "" || $value > [lindex $worst 0]} { set worst [list $value "$port $rf"] }
          if {$value > $excess_allowed($figure) || $value < -$excess_margin} {
            incr count
            lappend misses [format "%s %s %s %s %s %s: %+.4f ns" $level $mode $corner $clock $figure "$port $rf" $value]
          }
        }
        if {![llength $values]} continue
        lappend rows [list $level $mode $corner $clock $figure [llength $values] \
                        [format %+.4f [tcl::mathfunc::max {*}$values]] [format %+.4f [tcl::mathfunc::min {*}$values]] \
                        [lindex $worst 1] $count [expr {$count ? "MISS" : "ok"}]]
      }
    }
  }

  print_table {Level Mode Corner Clock Figure Ports "Most (ns)" "Least (ns)" "Most at" Misses Verdict} $rows
  puts "SHIFT_MODELS: excess is the slack that the model reads beyond the netlist, per port and edge;\
        ok from [format %+.4f -$excess_margin] ns to +0.0000 ns at inputs and +0.0005 ns at outputs"
  foreach miss [lrange $misses 0 39] {
    puts "SHIFT_MODELS MISS: $miss"
  }
  if {[llength $misses] > 40} {
    puts "SHIFT_MODELS MISS: [expr {[llength $misses] - 40}] more"
  }
  return [llength $misses]
}

proc print_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      if {[string length $cell] > [lindex $widths $column]} { lset widths $column [string length $cell] }
      incr column
    }
  }
  foreach row [list $header {*}$rows] {
    puts "SHIFT_MODELS [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] { }]]"
  }
}

# =============================================================================
# Model correction (tclsh)
# =============================================================================

# write_timing_model sets the SDC's derates aside, and it credits the
# capture clock's latency to paths that a set_max_delay -ignore_clock_latency
# bounds. Each setup and hold value of the raw model is therefore moved by
# the excess that its port, clock and edge showed against the netlist, plus
# a guard of 1 ps for the five decimals of the Liberty file.
#
# One clock-to-output table serves both the latest and the earliest
# arrival, and both came out early by the same 0.1 to 2 ps against the
# netlist (R16), so each table is raised by half the difference of the late
# and early excess. What is left is half their sum, under 0.5 ps, and the
# comparison allows that much at the outputs.
set correction_guard 0.001

proc write_corrected {} {
  global correction_guard
  set raw    [setting SHIFT_RAW]
  set output [setting SHIFT_OUTPUT]
  foreach {name value} [list SHIFT_RAW $raw SHIFT_OUTPUT $output] {
    if {$value eq ""} { fail "$name is not set" }
  }
  lassign [pair_excess [setting SHIFT_NETLIST_DATA] [setting SHIFT_MODEL_DATA]] level corner mode excess

  set shifts {}
  dict for {key value} $excess {
    lassign $key clock figure port rf
    set shift [expr {$value + $correction_guard}]
    switch -- $figure {
      input_setup        { dict set shifts [list $port $clock setup_rising $rf] $shift }
      input_hold         { dict set shifts [list $port $clock hold_rising $rf] $shift }
      output_max_arrival - output_min_arrival {
        set other [expr {$figure eq "output_max_arrival" ? "output_min_arrival" : "output_max_arrival"}]
        set other_key [list $clock $other $port $rf]
        if {[dict exists $excess $other_key]} {
          set late [expr {$figure eq "output_max_arrival" ? $value : [dict get $excess $other_key]}]
          set early [expr {$figure eq "output_max_arrival" ? [dict get $excess $other_key] : $value}]
          dict set shifts [list $port $clock edge $rf] [expr {($late - $early) / 2.0}]
        } elseif {$figure eq "output_max_arrival"} {
          dict set shifts [list $port $clock edge $rf] $shift
        } else {
          dict set shifts [list $port $clock edge $rf] [expr {-$shift}]
        }
      }
    }
  }

  set source [open $raw]
  set lines [split [read $source] \n]
  close $source
  set text {}
  set group {}
  set depth 0
  set pin ""
  set done {}
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
      }
      lappend text $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth > 0} continue

    set related ""
    set type ""
    foreach member $group {
      regexp {^\s*related_pin\s*:\s*"([^"]+)"} $member -> related
      regexp {^\s*timing_type\s*:\s*(\w+)} $member -> type
    }
    switch -- $type {
      setup_rising - hold_rising {
        lappend text {*}[shift_group $group $pin $related $type {rise_constraint fall_constraint} $shifts $raw done]
      }
      rising_edge {
        lappend text {*}[shift_group $group $pin $related edge {cell_rise cell_fall} $shifts $raw done]
      }
      default {
        lappend text {*}$group
      }
    }
  }
  if {$depth != 0} { fail "unbalanced braces in $raw" }
  set missing [lmap key [dict keys $shifts] {expr {[dict exists $done $key] ? [continue] : $key}}]
  if {[llength $missing]} { fail "$raw has no arc for [llength $missing] timed figures: [lrange $missing 0 2]" }

  set sink [open $output.tmp w]
  puts $sink "/* Written by scripts/shift_models.tcl from write_timing_model's $level $mode $corner model:\
             setup and hold values moved by their excess over the netlist and [format %.3f $correction_guard] ns,\
             clock-to-output values by half the difference of their late and early excess */"
  puts $sink [join $text \n]
  close $sink
  file rename -force $output.tmp $output
  puts "SHIFT_MODELS: [dict size $done] figures of $raw applied, written to $output"
}

# One timing group with the values of its rise and fall tables moved by the
# shift of their key. An arc that no session timed is refused.
proc shift_group {group pin related kind tables shifts raw done_name} {
  upvar $done_name done
  set result {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(\w+)\(} $line -> name] && $name in $tables} {
      set table $name
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> before numbers after]} {
      set rf [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
      set key [list $pin $related $kind $rf]
      if {![dict exists $shifts $key]} { fail "$raw has a $kind $table arc of $pin to $related that no session timed" }
      set shift [dict get $shifts $key]
      set values [lmap number [split $numbers ,] {
        set number [string trim $number]
        if {![string is double -strict $number]} { fail "unparsed value '$number' of $key in $raw" }
        format %.5f [expr {$number + $shift}]
      }]
      set line "$before[join $values ,]$after"
      dict set done $key 1
      set table ""
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    }
    lappend result $line
  }
  return $result
}

# =============================================================================
# Entry
# =============================================================================

if {[catch {
  switch -- $action {
    netlist { session_settings; run_netlist }
    model   { session_settings; run_model }
    table   { if {[write_table]} { exit 2 } }
    correct { write_corrected }
    default { fail "unknown SHIFT_ACTION '$action'" }
  }
} message]} {
  fail $message
}
