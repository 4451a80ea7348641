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

  # Port delays count from the clock arrival at the pin that at_mean_arrival
  # chose. The wrapper has no such pin and counts them from the clock edge,
  # so the rising-edge arrival there is the offset between the two sessions.
  set references {}
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} { fail "at_mean_arrival $clock names no reference pin on the netlist" }
    set pin [lindex $words $index+1]
    puts "SHIFT_MODELS: at_mean_arrival $clock on the netlist: -reference_pin [get_full_name $pin]"
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
      if {![string is double -strict $value] || abs($value) > $::no_time} {
        fail "no clock arrival at reference pin [get_full_name $pin]"
      }
    }
    dict set references $clock [list [get_full_name $pin] $late $early]
  }

  write_data netlist $netlist $references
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

  set model   [model_file $level]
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

  # With no register in the wrapper, at_mean_arrival must give the clock
  # alone, so the netlist session's reference arrival is the whole offset
  set references {}
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    if {$words ne [list -clock $clock]} {
      fail "at_mean_arrival $clock gives '$words' on the wrapper, not '-clock $clock'"
    }
    puts "SHIFT_MODELS: at_mean_arrival $clock on the wrapper: $words"
    dict set references $clock [list none 0.0 0.0]
  }

  write_data model $model $references
}

# Every port of the level's netlist, under its own name, on one model instance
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

# Per clock: the worst slack of the paths from the inputs, and at the
# outputs the latest max arrival, the earliest min arrival and the worst
# slacks. Shift mode takes the scan ports, func mode every data port, that
# is every port but the clocks and those held by case analysis. The count of
# ports with a path guards the worst figures against a port that the model
# leaves unconstrained.
proc port_sets {} {
  global mode
  if {$mode eq "shift"} {
    return [list [get_ports scan_in*] [get_ports scan_out*]]
  }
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

proc scan_figures {} {
  set figures {}
  set ports {}
  lassign [port_sets] inputs outputs
  foreach port $inputs {
    foreach side {max min} name {input_setup input_hold} {
      foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path_end startpoint_clock]]
        set figures [keep $figures $clock $name min [get_property $path_end slack]]
        dict set ports $clock $name [get_full_name $port] 1
      }
    }
  }
  foreach port $outputs {
    foreach side {max min} name {output_setup output_hold} arrival_name {output_max_arrival output_min_arrival} {
      foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path_end endpoint_clock]]
        set figures [keep $figures $clock $name min [get_property $path_end slack]]
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        set figures [keep $figures $clock $arrival_name [expr {$side eq "max" ? "max" : "min"}] $arrival]
        dict set ports $clock $name [get_full_name $port] 1
      }
    }
  }
  dict for {clock names} $ports {
    dict for {name found} $names {
      dict set figures $clock ${name}_ports [dict size $found]
    }
  }
  return $figures
}

proc keep {figures clock name pick value} {
  if {![string is double -strict $value] || abs($value) > $::no_time} {
    fail "unparsed or missing $name figure '$value' on $clock"
  }
  if {[dict exists $figures $clock $name]} {
    set value [tcl::mathfunc::$pick $value [dict get $figures $clock $name]]
  }
  dict set figures $clock $name $value
  return $figures
}

proc write_data {kind source references} {
  global level corner data_file
  set figures [scan_figures]
  set stream [open $data_file.tmp w]
  puts $stream [list session $level $corner $kind $source]
  dict for {clock reference} $references {
    puts $stream [list reference $clock {*}$reference]
  }
  dict for {clock names} $figures {
    dict for {name value} $names {
      puts $stream [list figure $clock $name [format [expr {[string match *_ports $name] ? "%d" : "%.4f"}] $value]]
    }
  }
  puts $stream complete
  close $stream
  file rename -force $data_file.tmp $data_file
  puts "SHIFT_MODELS: $level $corner $kind written to $data_file"
}

# =============================================================================
# Comparison table (tclsh)
# =============================================================================

# 5 ps covers what a correct model may lose: Liberty values are written to
# 0.01 ps, and each output arc is evaluated again at the port load through
# its driver's table, which moved the arrivals by less than 1 ps on R09 and
# R11. Port counts must match exactly.
# Note that write_timing_model sets the SDC's derates aside, so the model's
# setup and hold arcs carry none while the netlist derates the data and clock
# paths behind each input. The input figures differ by that much.
set tolerance 0.005

# Offset that the model's figure carries against the netlist's, from the
# reference pin's late or early clock arrival
array set offset_sign {
  input_setup        {+1 late}
  input_hold         {-1 early}
  output_setup       {-1 late}
  output_hold        {+1 early}
  output_max_arrival {0 late}
  output_min_arrival {0 early}
}
set figure_order {input_setup input_hold output_setup output_hold output_max_arrival output_min_arrival}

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
        if {[llength $fields] != 4} { fail "unparsed session record in $file: $line" }
        dict set data session $fields
      }
      reference {
        if {[llength $fields] != 4} { fail "unparsed reference record in $file: $line" }
        lassign $fields clock pin late early
        dict set data reference $clock [list $pin $late $early]
      }
      figure {
        if {[llength $fields] != 3} { fail "unparsed figure record in $file: $line" }
        lassign $fields clock name value
        if {![string is double -strict $value]} { fail "unparsed figure in $file: $line" }
        dict set data figure $clock $name $value
      }
      default { fail "unparsed record in $file: $line" }
    }
  }
  return $data
}

proc write_table {} {
  global tolerance offset_sign figure_order
  set pairs [setting SHIFT_PAIRS]
  if {![llength $pairs]} { fail "SHIFT_PAIRS names no session data" }

  set rows {}
  set count_rows {}
  set references {}
  set misses {}
  foreach {netlist_file model_file} $pairs {
    set netlist [read_data $netlist_file]
    set model [read_data $model_file]
    lassign [dict get $netlist session] level corner
    lassign [dict get $model session] model_level model_corner
    if {$model_level ne $level || $model_corner ne $corner} {
      fail "$netlist_file and $model_file hold different sessions"
    }
    foreach clock {clk ring_clk} {
      if {![dict exists $netlist reference $clock]} { fail "$netlist_file has no reference for $clock" }
      lassign [dict get $netlist reference $clock] pin late early
      lappend references "$level $corner $clock: $pin, late [format %.4f $late] ns, early [format %.4f $early] ns"

      foreach name $figure_order {
        lassign [pair_values $netlist $model $netlist_file $model_file $clock $name] a b
        lassign $offset_sign($name) sign side
        set offset [expr {$sign * ($side eq "late" ? $late : $early)}]
        set error [expr {$b - $a - $offset}]
        set verdict [expr {abs($error) <= $tolerance ? "ok" : "MISS"}]
        if {$verdict eq "MISS"} { lappend misses "$level $corner $clock $name" }
        lappend rows [list $level $corner $clock $name [format %.4f $a] [format %.4f $b] \
                        [format %+.4f [expr {$b - $a}]] [format %+.4f $offset] [format %+.4f $error] $verdict]
      }

      set counts {}
      set verdict ok
      foreach name $figure_order {
        if {[string match *arrival $name]} continue
        lassign [pair_values $netlist $model $netlist_file $model_file $clock ${name}_ports] a b
        if {$a != $b} {
          set verdict MISS
          lappend misses "$level $corner $clock ${name}_ports"
        }
        lappend counts "$a/$b"
      }
      lappend count_rows [list $level $corner $clock {*}$counts $verdict]
    }
  }

  print_table {Level Corner Clock Figure "A (ns)" "B (ns)" "B-A (ns)" "Offset (ns)" "Error (ns)" Verdict} $rows
  puts "SHIFT_MODELS: error is B-A less the offset, tolerance [format %.4f $tolerance] ns"
  puts "SHIFT_MODELS:"
  print_table {Level Corner Clock "Input setup" "Input hold" "Output setup" "Output hold" Verdict} $count_rows
  puts "SHIFT_MODELS: ports with a path, A/B"
  puts "SHIFT_MODELS:"
  foreach reference $references {
    puts "SHIFT_MODELS: reference pin of $reference"
  }
  foreach miss $misses {
    puts "SHIFT_MODELS MISS: $miss"
  }
  return [llength $misses]
}

proc pair_values {netlist model netlist_file model_file clock name} {
  set values {}
  foreach data [list $netlist $model] file [list $netlist_file $model_file] {
    if {![dict exists $data figure $clock $name]} { fail "$file has no $name figure on $clock" }
    lappend values [dict get $data figure $clock $name]
  }
  return $values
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
# Entry
# =============================================================================

if {[catch {
  switch -- $action {
    netlist { session_settings; run_netlist }
    model   { session_settings; run_model }
    table   { if {[write_table]} { exit 2 } }
    default { fail "unknown SHIFT_ACTION '$action'" }
  }
} message]} {
  fail $message
}
