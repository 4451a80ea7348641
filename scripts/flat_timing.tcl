# =============================================================================
# flat_timing.tcl
# Flat timing of phlox_top across the partition boundary
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT_TIMING FAIL: $message"
  exit 1
}

set action [setting FLAT_ACTION session]
set root   [file normalize [file join [file dirname [info script]] ..]]

# The timer gives 1e30 s for a missing arrival or required time
set no_time 1e-3

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc figure {value} {
  if {![string is double -strict $value]} {
    fail "unparsed figure '$value'"
  }
  return [format %.3f $value]
}

# =============================================================================
# Timing session of one corner and mode
# =============================================================================

proc run_session {} {
  global root no_time

  set corner       [setting FLAT_CORNER]
  set mode         [setting FLAT_MODE]
  set part_netlist [setting PART_NETLIST $root/build/signoff/phlox_part/layout/final.v]
  set top_netlist  [setting TOP_NETLIST  $root/build/signoff/phlox_top/layout/final.v]
  set parasitics   [setting FLAT_PARASITICS spef]
  set clocks       [setting FLAT_CLOCKS propagated]
  set budgets      [setting FLAT_BUDGETS $root/signoff/phlox_part.toml]
  set instances    [setting FLAT_INSTANCES {u_part0 u_part1 u_part2 u_part3}]
  set data_file    [setting FLAT_DATA]
  set sdc          $root/flow/sdc/phlox_top.$mode.sdc

  if {$corner ni {slow fast}} { fail "corner '$corner' is neither slow nor fast" }
  if {$mode ni {func shift}} { fail "mode '$mode' is neither func nor shift" }
  if {$parasitics ni {spef none}} { fail "FLAT_PARASITICS is '$parasitics', not spef or none" }
  if {$clocks ni {propagated ideal}} { fail "FLAT_CLOCKS is '$clocks', not propagated or ideal" }
  if {$data_file eq ""} { fail "FLAT_DATA names no output file" }

  # Sign-off names its SPEF files after the standard-cell corner. The kit's
  # fast standard cells are characterized at -40 C, its SRAMs at -55 C.
  array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
  array set sram_corner    {slow slow_1p08V_125C fast fast_1p32V_m55C}
  set spef_name $stdcell_corner($corner).spef
  set part_spef [setting PART_SPEF $root/build/signoff/phlox_part/parasitics/$spef_name]
  set top_spef  [setting TOP_SPEF  $root/build/signoff/phlox_top/parasitics/$spef_name]

  puts "FLAT_TIMING: $corner corner, $mode mode"
  if {$parasitics eq "none"} {
    puts "FLAT_TIMING: no parasitics: ideal wires, estimate"
  }

  # ---------------------------------------------------------------------------
  # Libraries and netlists
  # ---------------------------------------------------------------------------

  set platform_dir [setting FLOW_HOME]/platforms/ihp-sg13g2
  set sram_dir     [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
  set libraries [list $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }

  set inputs [list {*}$libraries $part_netlist $top_netlist $sdc $budgets]
  if {$parasitics eq "spef"} {
    lappend inputs $top_spef $part_spef
  }
  foreach file $inputs {
    if {![file isfile $file]} { fail "missing file $file" }
  }

  set budget_table [read_budgets $budgets]

  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $part_netlist
  read_verilog $top_netlist
  if {![link_design phlox_top]} { fail "phlox_top did not link" }

  # ---------------------------------------------------------------------------
  # Link check
  # ---------------------------------------------------------------------------

  # A module without a netlist or Liberty is linked as an empty black box
  set black_boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [$cell liberty_cell] eq "NULL"} {
      lappend black_boxes [get_full_name $cell]
    }
  }
  if {[llength $black_boxes]} {
    fail "[llength $black_boxes] cells have no Liberty or netlist: [lrange $black_boxes 0 4]"
  }

  set placed [get_cells -quiet -filter "ref_name == phlox_part" *]
  if {[llength $placed] != [llength $instances]} {
    fail "phlox_top holds [llength $placed] partitions, [llength $instances] named"
  }

  set part_leaves ""
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} { fail "phlox_top has no instance $instance" }
    if {[get_property $cell ref_name] ne "phlox_part"} {
      fail "$instance is a [get_property $cell ref_name], not a phlox_part"
    }
    set leaves [llength [get_cells -quiet $instance/*]]
    if {$leaves == 0} { fail "$instance is not linked to the partition netlist" }
    if {$part_leaves ne "" && $leaves != $part_leaves} {
      fail "$instance has $leaves cells, the other partitions $part_leaves"
    }
    set part_leaves $leaves
  }
  puts "FLAT_TIMING: linked phlox_top, [llength $instances] partitions of $part_leaves cells"

  # ---------------------------------------------------------------------------
  # Parasitics
  # ---------------------------------------------------------------------------

  # Each file is read once, before the SDC. Reading the top and partition SPEFs
  # a second time in one session made the worst setup slack 2.6 ns worse.
  if {$parasitics eq "spef"} {
    read_parasitics $top_spef $part_spef $instances
    puts "FLAT_TIMING: parasitics $top_spef, $part_spef on [join $instances {, }]"
  }

  # ---------------------------------------------------------------------------
  # Constraints
  # ---------------------------------------------------------------------------

  # The SDC's at_mean_arrival propagates every clock when the tree is built
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  set uncertainty [clock_uncertainties]

  # ---------------------------------------------------------------------------
  # Whole design
  # ---------------------------------------------------------------------------

  set data [open $data_file w]
  puts $data "session $corner $mode $parasitics $clocks"
  puts $data [list inputs [relative $part_netlist] [relative $top_netlist]]
  if {$parasitics eq "spef"} {
    puts $data [list spef [relative $part_spef] [relative $top_spef]]
  }

  set setup_wns [figure [worst_slack -max]]
  set setup_tns [figure [total_negative_slack -max]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_wns [figure [worst_slack -min]]
  set hold_tns [figure [total_negative_slack -min]]
  set hold_count [sta::endpoint_violation_count min]
  foreach value [list $setup_wns $hold_wns] {
    if {abs($value) > 1e6} { fail "no constrained path in $mode mode" }
  }
  foreach count [list $setup_count $hold_count] {
    if {![string is integer -strict $count]} { fail "unparsed violator count '$count'" }
  }
  puts $data "design $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count"
  puts "FLAT_TIMING: setup WNS $setup_wns ns, TNS $setup_tns ns, $setup_count violators;\
        hold WNS $hold_wns ns, TNS $hold_tns ns, $hold_count violators"

  # ---------------------------------------------------------------------------
  # Register clock arrivals
  # ---------------------------------------------------------------------------

  # Macros are left out, as in the SDC's mean arrival at sign-off
  set register_clock {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} continue
    dict set register_clock [get_full_name $cell] $pin
  }

  set arrival {}
  dict for {cell pin} $register_clock {
    dict for {clock time} [clock_arrivals $pin $clocks] {
      dict set arrival $clock $cell $time
    }
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $arrival $clock]} { fail "$clock reaches no register" }
  }

  # ---------------------------------------------------------------------------
  # Boundary slack of each partition port
  # ---------------------------------------------------------------------------

  set groups {bin_* bin_ready rec_data/rec_valid rec_ready ring_in_* ring_out_* scan_in scan_out}
  set misses 0
  set unused {}

  foreach instance $instances {
    set mean {}
    foreach clock {clk ring_clk} {
      set times {}
      dict for {cell time} [dict get $arrival $clock] {
        if {[string match $instance/* $cell]} { lappend times $time }
      }
      if {![llength $times]} { fail "$clock reaches no register of $instance" }
      dict set mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    set worst {}
    set unloaded {}
    set talkers {clk {} ring_clk {}}
    set ports 0

    foreach hier_pin [get_pins $instance/*] {
      set port [string range [get_full_name $hier_pin] [string length $instance/] end]
      lassign [port_group $port] group clock
      if {$group eq ""} continue
      incr ports

      set direction [get_property $hier_pin direction]
      set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
      lassign [budget $budget_table $port $key $mode] budget_min budget_max

      # Leaf pins of the net through the partition pin
      set inside_loads {}
      set inside_drivers {}
      set outside_loads {}
      set pins [$hier_pin connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {!([$pin is_leaf] || [$pin is_top_level_port])} continue
        set inside [string match $instance/* [get_full_name $pin]]
        if {$inside && [$pin is_load]} { lappend inside_loads $pin }
        if {$inside && [$pin is_driver]} { lappend inside_drivers $pin }
        if {!$inside && [$pin is_load]} { lappend outside_loads $pin }
      }
      $pins finish

      # Every path through the partition pin ends at a leaf on its far side. An
      # output bit that the top leaves unused has none and is only counted.
      set far [expr {$direction eq "input" ? $inside_loads : $outside_loads}]
      if {![llength $far]} {
        dict lappend unloaded $group $port
        continue
      }
      set flat_setup [least_slack $far slack_max]
      set flat_hold  [least_slack $far slack_min]
      if {$flat_setup eq "" || $flat_hold eq ""} {
        fail "$instance/$port has no constrained path in $mode mode"
      }

      # Outside part against the mean clock arrival at the partition's registers
      set part_mean [dict get $mean $clock]
      if {$direction eq "input"} {
        set late  [data_times $inside_loads max $clock arrival]
        set early [data_times $inside_loads min $clock arrival]
        if {![llength $late] || ![llength $early]} {
          fail "no $clock arrival at $instance/$port"
        }
        set outside_late  [expr {[tcl::mathfunc::max {*}$late] - $part_mean}]
        set outside_early [expr {[tcl::mathfunc::min {*}$early] - $part_mean}]
        set budget_setup [expr {$budget_max - $outside_late}]
        set budget_hold  [expr {$outside_early - $budget_min}]
      } else {
        if {[llength $inside_drivers] != 1} {
          fail "$instance/$port has [llength $inside_drivers] drivers inside"
        }
        set late  [data_times $inside_drivers max $clock required]
        set early [data_times $inside_drivers min $clock required]
        if {![llength $late] || ![llength $early]} {
          fail "no $clock required time at $instance/$port"
        }
        set period [ns [[sta::find_clock $clock] period]]
        set setup_uncertainty [dict get $uncertainty $clock setup]
        set hold_uncertainty  [dict get $uncertainty $clock hold]
        set required_late  [tcl::mathfunc::min {*}$late]
        set required_early [tcl::mathfunc::max {*}$early]
        set budget_setup [expr {$required_late - ($period + $part_mean - $setup_uncertainty - $budget_max)}]
        set budget_hold  [expr {($part_mean + $hold_uncertainty - $budget_min) - $required_early}]
      }

      set values [list $flat_setup $flat_hold $budget_setup $budget_hold]
      if {![dict exists $worst $group]} {
        dict set worst $group [list 0 {*}$values]
      }
      set old [dict get $worst $group]
      set new [list [expr {[lindex $old 0] + 1}]]
      foreach value $values previous [lrange $old 1 end] {
        lappend new [expr {min($value, $previous)}]
      }
      dict set worst $group $new

      # Registers on the far end of the bin, record and ring ports
      if {$group ni {scan_in scan_out}} {
        if {$direction eq "input"} {
          set cells [get_fanin -to $inside_loads -flat -startpoints_only -only_cells]
        } else {
          set cells [get_fanout -from $outside_loads -flat -endpoints_only -only_cells]
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          if {![string match $instance/* $name] && [dict exists $arrival $clock $name]} {
            dict set talkers $clock $name [dict get $arrival $clock $name]
          }
        }
      }
    }

    foreach group $groups {
      if {![dict exists $worst $group]} { fail "$instance has no timed port in group $group" }
      lassign [dict get $worst $group] count flat_setup flat_hold budget_setup budget_hold
      set idle 0
      if {[dict exists $unloaded $group]} {
        set idle [llength [dict get $unloaded $group]]
        dict lappend unused [compact [dict get $unloaded $group]] $instance
      }
      set verdict ok
      if {$budget_setup < 0 || $budget_hold < 0} {
        set verdict MISS
        incr misses
      }
      puts $data [list group $instance $group $count $idle [figure $flat_setup] [figure $flat_hold] \
                    [figure $budget_setup] [figure $budget_hold] $verdict]
    }

    # -------------------------------------------------------------------------
    # Clock insertion and skew at the partition boundary
    # -------------------------------------------------------------------------

    foreach clock {clk ring_clk} port {clk ring_clk} {
      set roots {}
      foreach pin [inside_pins $instance $port] {
        dict for {name time} [clock_arrivals $pin $clocks] {
          if {$name eq $clock} { lappend roots $time }
        }
      }
      if {![llength $roots]} { fail "$clock does not reach $instance/$port" }

      set inside {}
      dict for {cell time} [dict get $arrival $clock] {
        if {[string match $instance/* $cell]} { lappend inside $time }
      }
      set outside [dict values [dict get $talkers $clock]]
      if {![llength $outside]} { fail "no register outside $instance talks to it on $clock" }

      set inside_stats  [spread $inside]
      set outside_stats [spread $outside]
      lassign $inside_stats  inside_min inside_mean inside_max
      lassign $outside_stats outside_min outside_mean outside_max
      set skew  [expr {$inside_mean - $outside_mean}]
      set worst_pair [expr {max($inside_max - $outside_min, $outside_max - $inside_min)}]
      puts $data [list clock $instance $clock [figure [tcl::mathfunc::min {*}$roots]] \
                    {*}[lmap value $inside_stats {figure $value}] [llength $inside] \
                    {*}[lmap value $outside_stats {figure $value}] [llength $outside] \
                    [figure $skew] [figure $worst_pair]]
    }
    puts "FLAT_TIMING: $instance, $ports ports in [llength $groups] groups"
  }

  dict for {ports users} $unused {
    puts "FLAT_TIMING: unloaded outputs of [join $users {, }]: $ports"
  }

  puts $data "complete $misses"
  close $data
  puts "FLAT_TIMING: $misses port groups miss their budget"
}

# -----------------------------------------------------------------------------
# Port groups and budgets
# -----------------------------------------------------------------------------

proc port_group {port} {
  if {$port in {clk ring_clk rst_n ring_rst_n scan_en test_mode}} {
    return {}
  }

  # Chain 5 of the partition runs on ring_clk, as in its SDC
  if {$port eq "scan_in\[5\]"} {
    return {scan_in ring_clk}
  }
  if {$port eq "scan_out\[5\]"} {
    return {scan_out ring_clk}
  }

  foreach {group patterns clock} {
    bin_ready          {bin_ready}            clk
    bin_*              {bin_*}                clk
    rec_ready          {rec_ready}            clk
    rec_data/rec_valid {rec_valid rec_data*}  clk
    ring_in_*          {ring_in_*}            ring_clk
    ring_out_*         {ring_out_*}           ring_clk
    scan_in            {scan_in*}             clk
    scan_out           {scan_out*}            clk
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return [list $group $clock] }
    }
  }
  fail "partition port $port is in no port group"
}

# The [[timing.port]] entries of a sign-off configuration, as a list of dicts
proc read_budgets {file} {
  set entries {}
  set in_port 0
  set number 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[string index $line 0] eq "\["} {
      if {$in_port} { lappend entries $entry }
      set in_port [expr {$line eq {[[timing.port]]}}]
      set entry {}
      continue
    }
    if {!$in_port} continue
    if {![regexp {^(\w+)\s*=\s*(.*?)\s*(#.*)?$} $line -> key value]} {
      fail "$file line $number is not a key and value: $line"
    }
    if {[regexp {^"([^"]*)"$} $value -> text]} {
      dict set entry $key $text
    } elseif {[regexp {^\[(.*)\]$} $value -> items]} {
      set list {}
      foreach item [split $items ,] {
        set item [string trim $item]
        if {[regexp {^"([^"]*)"$} $item -> text]} {
          lappend list $text
        } elseif {[string is double -strict $item]} {
          lappend list $item
        } else {
          fail "$file line $number has an unparsed item '$item'"
        }
      }
      dict set entry $key $list
    } elseif {[string is double -strict $value]} {
      dict set entry $key $value
    } else {
      fail "$file line $number has an unparsed value: $line"
    }
  }
  close $stream
  if {$in_port} { lappend entries $entry }
  if {![llength $entries]} { fail "$file has no \[\[timing.port\]\] entry" }
  return $entries
}

# The first entry that matches the port and mode and holds the key binds
proc budget {entries port key mode} {
  set bus [regsub {\[\d+\]$} $port ""]
  foreach entry $entries {
    if {![dict exists $entry name] || ![dict exists $entry $key]} continue
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    set name [dict get $entry name]
    if {![string match $name $port] && ![string match $name $bus]} continue
    set limits [dict get $entry $key]
    if {[llength $limits] != 2} { fail "budget $key of $name is not a pair: $limits" }
    return $limits
  }
  fail "no $key budget for partition port $port in $mode mode"
}

# -----------------------------------------------------------------------------
# Timer queries
# -----------------------------------------------------------------------------

# Every driver must be annotated once the top and the four partitions are read
proc read_parasitics {top_spef part_spef instances} {
  set limit 0
  lassign [unannotated] before partial
  read_spef $top_spef
  lassign [unannotated] after partial
  if {$after >= $before} { fail "$top_spef annotates no driver" }
  foreach instance $instances {
    set before $after
    read_spef -path $instance $part_spef
    lassign [unannotated] after partial
    if {$after >= $before} { fail "$part_spef with -path $instance annotates no driver" }
  }
  lassign [unannotated_loads] missing partial floating
  if {$missing > $limit || $partial > $limit} {
    fail "$missing drivers with loads unannotated and $partial partially annotated, limit $limit"
  }
  puts "FLAT_TIMING: every driver with a load annotated, $floating without load left out"
}

# Drivers without a load, such as the tree's dummy clock loads, have no wire
# in the extraction, so only unannotated drivers with a load are counted.
proc unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing 0
  set partial 0
  set floating 0
  set list ""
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
      if {$list eq "partial"} {
        incr partial
      } elseif {[has_load $pin]} {
        incr missing
      } else {
        incr floating
      }
    }
  }
  return [list $missing $partial $floating]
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

proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unparsed parasitic annotation report: $text"
  }
  return [list $missing $partial]
}

# Setup and hold uncertainty of each clock, as the SDC set them
proc clock_uncertainties {} {
  set file [file tempfile name flat_timing.sdc]
  close $file
  write_sdc -no_timestamp $name
  set stream [open $name]
  set text [read $stream]
  close $stream
  file delete $name
  set found {}
  foreach {-> side value clock} [regexp -all -inline -line \
      {^set_clock_uncertainty -(setup|hold) (\S+) \{?(\w+)\}?$} $text] {
    dict set found $clock $side [figure $value]
  }
  foreach clock {clk ring_clk} {
    foreach side {setup hold} {
      if {![dict exists $found $clock $side]} { fail "no $side uncertainty on $clock" }
    }
  }
  return $found
}

# {clock kind rise/fall arrival required} of every path at the pin
proc pin_paths {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) (.*)$} $tag -> clock mark rest]} {
          fail "unparsed path tag at [get_full_name $pin]: $tag"
        }
        set kind [expr {[string match "(clock*" $rest] ? "clock" : "data"}]
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend found [list $clock $kind $edge $source [$path arrival] [$path required]]
      }
      $paths finish
    }
  }
  return $found
}

# Data arrival or required times (ns) launched by the clock at the pins
proc data_times {pins side clock which} {
  global no_time
  set times {}
  foreach pin $pins {
    # The timer finds required times only on demand, and a path whose
    # required time it has not found yet gives 0. A pin slack query finds them.
    if {$which eq "required"} {
      get_property $pin slack_max
      get_property $pin slack_min
    }
    foreach path [pin_paths $pin $side] {
      lassign $path name kind edge source arrival required
      if {$name ne $clock || $kind ne "data"} continue
      set time [expr {$which eq "arrival" ? $arrival : $required}]
      if {abs($time) < $no_time} { lappend times [ns $time] }
    }
  }
  return $times
}

# {clock ns}: rising clock arrival at a pin, midway between early and late
proc clock_arrivals {pin clocks} {
  set early {}
  set late {}
  foreach side {min max} {
    foreach path [pin_paths $pin $side] {
      lassign $path clock kind edge source arrival
      if {$kind ne "clock" || $edge ne "rise"} continue
      set time [ns [expr {$arrival - [[sta::find_clock $clock] time $source]}]]
      if {$side eq "min"} {
        dict set early $clock [expr {[dict exists $early $clock] ? min($time, [dict get $early $clock]) : $time}]
      } else {
        dict set late $clock [expr {[dict exists $late $clock] ? max($time, [dict get $late $clock]) : $time}]
      }
    }
  }
  set found {}
  dict for {clock time} $late {
    if {![dict exists $early $clock]} continue
    # Ideal clocks have no latency at the registers
    if {$clocks eq "ideal"} {
      dict set found $clock 0.0
    } else {
      dict set found $clock [expr {([dict get $early $clock] + $time) / 2}]
    }
  }
  return $found
}

proc least_slack {pins property} {
  set least ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$least eq "" || $slack < $least} { set least $slack }
  }
  return $least
}

# Leaf pins inside the instance on the net of one of its ports
proc inside_pins {instance port} {
  set found {}
  set pins [[get_pins $instance/$port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string match $instance/* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc relative {file} {
  global root
  if {[string first $root/ $file] == 0} {
    return [string range $file [string length $root/] end]
  }
  return $file
}

# rec_data[1] rec_data[2] rec_data[3] as rec_data[1:3]
proc compact {ports} {
  set runs {}
  foreach port [lsort -dictionary $ports] {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit] && [llength $runs]} {
      lassign [lindex $runs end] last_bus first last
      if {$last_bus eq $bus && $bit == $last + 1} {
        lset runs end [list $bus $first $bit]
        continue
      }
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      lappend runs [list $bus $bit $bit]
    } else {
      lappend runs [list $port "" ""]
    }
  }
  return [join [lmap run $runs {
    lassign $run bus first last
    expr {$first eq "" ? $bus : ($first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]")}
  }] " "]
}

proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# =============================================================================
# Placed netlists, in openroad
# =============================================================================

proc write_netlist {} {
  set database [setting FLAT_DATABASE]
  set netlist  [setting FLAT_NETLIST]
  if {![file isfile $database]} { fail "missing file $database" }
  if {$netlist eq ""} { fail "FLAT_NETLIST names no output file" }
  read_db $database
  write_verilog $netlist.tmp
  file rename -force $netlist.tmp $netlist
}

# =============================================================================
# Table of all sessions
# =============================================================================

proc write_table {} {
  global root
  set table_file [setting FLAT_TABLE]
  set commit     [setting FLAT_COMMIT unknown]
  set source     [setting FLAT_SOURCE]
  set sessions   {}
  foreach file [setting FLAT_DATA_FILES] {
    if {![file isfile $file]} { fail "missing session data $file" }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {![string match "complete *" [lindex $lines end]]} { fail "session data $file is incomplete" }
    lappend sessions $lines
  }
  if {[llength $sessions] != 4} { fail "[llength $sessions] sessions given, four needed" }

  # ---------------------------------------------------------------------------
  # Session records
  # ---------------------------------------------------------------------------

  set design_rows {}
  set inputs {}
  set spefs {}
  set estimate 0
  set misses {}
  foreach lines $sessions {
    set groups {}
    set clocks {}
    foreach line $lines {
      set fields [lassign $line kind]
      switch -- $kind {
        session {
          lassign $fields corner mode parasitics clocks_kind
          if {$parasitics eq "none"} { set estimate 1 }
        }
        inputs  { lappend inputs $fields }
        spef    { dict set spefs $corner $fields }
        design  {
          if {[llength $fields] != 6} { fail "unparsed design record: $line" }
          lappend design_rows [list $corner $mode {*}[lmap value $fields {check_figure $value}]]
        }
        group {
          if {[llength $fields] != 9} { fail "unparsed group record: $line" }
          lassign $fields instance group count idle
          set values [lmap value [lrange $fields 4 7] {check_figure $value}]
          set verdict [lindex $fields 8]
          if {$verdict ni {ok MISS}} { fail "unparsed verdict in: $line" }
          if {$verdict eq "MISS"} { lappend misses "$instance $group ($corner, $mode)" }
          lappend groups [list $instance $group $count $idle {*}$values $verdict]
        }
        clock {
          if {[llength $fields] != 13} { fail "unparsed clock record: $line" }
          lassign $fields instance clock
          set values [lmap value [lrange $fields 2 end] {check_figure $value}]
          lappend clocks [list $instance $clock {*}$values]
        }
        complete {}
        default { fail "unparsed session record: $line" }
      }
    }
    if {[llength $groups] != 32 || [llength $clocks] != 8} {
      fail "$corner $mode session holds [llength $groups] group and [llength $clocks] clock records, 32 and 8 needed"
    }
    dict set group_rows "$corner $mode" $groups
    dict set clock_rows "$corner $mode" $clocks
    dict set clock_kind "$corner $mode" $clocks_kind
  }
  if {[llength [lsort -unique $inputs]] != 1} {
    fail "the sessions read different inputs"
  }

  # ---------------------------------------------------------------------------
  # Table
  # ---------------------------------------------------------------------------

  set text {}
  lappend text \
    ".. ============================================================================" \
    ".. [file tail $table_file]" \
    ".. Flat timing of phlox_top with its partitions, generated" \
    ".. ============================================================================" \
    ""
  foreach line [wrap "Generated by scripts/flat_timing.sh (scripts/flat_timing.tcl) at\
      commit $commit. Run the script again rather than editing this file." 73] {
    lappend text ".. $line"
  }
  lappend text \
    "" \
    "=====================" \
    "Phlox-FHS flat timing" \
    "=====================" \
    ""

  lassign [lindex $inputs 0] part_netlist top_netlist
  if {$estimate} {
    lappend text \
      "**No parasitics: ideal wires, estimate.** The figures below are not a" \
      "sign-off result." \
      ""
  }
  set run [setting FLAT_RUN ""]
  if {$run ne ""} {
    lappend text {*}[wrap "The figures below come from run $run."] ""
  }
  set paragraph "OpenSTA linked \`\`phlox_top\`\` from \`\`$top_netlist\`\` and\
    \`\`phlox_part\`\` from \`\`$part_netlist\`\`, so the four partitions were timed\
    flat, cell by cell, with no partition Liberty. Each corner and mode ran in a\
    session of its own with the top SDC of the mode."
  if {[llength $source]} {
    set files [lmap file $source {string cat `` $file ``}]
    append paragraph " The netlists were written from [join $files { and }]."
  }
  if {$estimate} {
    append paragraph " No SPEF was read, and the clocks were ideal."
  } else {
    append paragraph " Each session read the top SPEF of its corner and the\
      partition SPEF once for each instance with \`\`-path\`\`, and propagated\
      every clock. The SPEF files were:"
  }
  lappend text {*}[wrap $paragraph] ""
  if {!$estimate} {
    dict for {corner files} $spefs {
      lassign $files part_spef top_spef
      lappend text "- $corner: \`\`$top_spef\`\` and \`\`$part_spef\`\`"
    }
    lappend text ""
  }

  lappend text "1. Whole design" "===============" ""
  lappend text "The table below gives the worst and total negative slack and the count" \
    "of violating endpoints of each session." ""
  lappend text {*}[rst_table {
    {Corner Mode "Setup WNS" "Setup TNS" "Setup" "Hold WNS" "Hold TNS" "Hold"}
    {"" "" "(ns)" "(ns)" "violators" "(ns)" "(ns)" "violators"}
  } $design_rows] ""

  lappend text "2. Partition boundary slack" "===========================" ""
  lappend text {*}[wrap "The flat figures are the slack of the worst path through any\
    pin of the group. The budget figures compare the outside part of each path\
    with the partition's budget in \`\`[relative [setting FLAT_BUDGETS $root/signoff/phlox_part.toml]]\`\`. For an input the\
    outside part is the latest (or, for hold, earliest) arrival at the first cell\
    inside the pin. For an output it is the required time at the partition's\
    output driver, taken from the capture edge less the uncertainty. Both are\
    counted from the mean clock arrival at the instance's own registers, and a\
    negative budget figure is a miss."] ""
  set number 1
  dict for {session rows} $group_rows {
    lassign $session corner mode
    set title "2.$number $corner corner, $mode mode"
    lappend text $title [string repeat - [string length $title]] ""
    lappend text "The table below gives the boundary slack of the $corner corner in $mode mode." ""
    lappend text {*}[rst_table {
      {Instance Group "Pins" "Pins" "Flat setup" "Flat hold" "Budget" "Budget" Verdict}
      {"" "" "timed" "unloaded" "(ns)" "(ns)" "setup (ns)" "hold (ns)" ""}
    } $rows] ""
    incr number
  }
  if {[llength $misses]} {
    lappend text "The following groups miss their budget:" ""
    foreach miss $misses { lappend text "- $miss" }
    lappend text ""
  } else {
    lappend text "No group misses its budget." ""
  }

  lappend text "3. Clock insertion and skew" "===========================" ""
  lappend text {*}[wrap "Clock arrivals are midway between the early and late arrival\
    of the rising edge. The pin figure is taken at the first cell inside the\
    partition's clock pin. The partition's registers are all of its flip-flops\
    on the clock, and the outside registers are those that launch into its\
    \`\`bin_*\`\` and \`\`rec_ready\`\` pins or capture from \`\`rec_*\`\` and\
    \`\`bin_ready\`\` on \`\`clk\`\`, and those on the far end of its \`\`ring_*\`\`\
    pins on \`\`ring_clk\`\`. Skew is the partition mean less the outside mean,\
    and the worst pair is the largest difference between one register of each\
    set."] ""
  set number 1
  dict for {session rows} $clock_rows {
    lassign $session corner mode
    set title "3.$number $corner corner, $mode mode"
    lappend text $title [string repeat - [string length $title]] ""
    set kind [dict get $clock_kind $session]
    lappend text {*}[wrap "The table below gives the clock arrivals in ns of the $corner\
      corner in $mode mode, with $kind clocks."] ""
    lappend text {*}[rst_table {
      {Instance Clock Pin "Part." "Part." "Part." "Part." "Outside" "Outside" "Outside" "Outside" Skew "Worst"}
      {"" "" "" min mean max regs min mean max regs "" pair}
    } $rows] ""
    incr number
  }

  set stream [open $table_file.tmp w]
  puts -nonewline $stream [join $text \n]
  close $stream
  file rename -force $table_file.tmp $table_file
  puts "FLAT_TIMING: wrote $table_file"
  return [llength $misses]
}

proc check_figure {value} {
  if {[string is integer -strict $value]} { return $value }
  if {![string is double -strict $value]} { fail "unparsed figure '$value'" }
  return [format %+.3f $value]
}

proc wrap {paragraph {width 76}} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $paragraph] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  if {$line ne ""} { lappend lines $line }
  return $lines
}

# A simple reStructuredText table with a header of one or more lines
proc rst_table {header rows} {
  set widths {}
  foreach row [list {*}$header {*}$rows] {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row $header { lappend lines [table_row $row $widths] }
  lappend lines $rule
  foreach row $rows { lappend lines [table_row $row $widths] }
  lappend lines $rule
  return $lines
}

proc table_row {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format %-*s $width $cell]
  }
  return [string trimright [join $cells " "]]
}

# =============================================================================
# Entry
# =============================================================================

if {[catch {
  switch -- $action {
    session { run_session }
    netlist { write_netlist }
    table   { write_table }
    default { fail "unknown FLAT_ACTION $action" }
  }
} message]} {
  fail $message
}
