# =============================================================================
# antenna.tcl
# Diodes on nets near the strict antenna limit across macro edges
# =============================================================================
#
# The strict antenna check (scripts/antenna_strict.py) reads the flat GDS
# and counts a layer's metal unless a diode-sized diffusion is joined to the
# gate by that layer or a lower one. OpenROAD's checker sees the gates inside
# an SRAM or a partition only as the figures in their abstracts, leaves out
# the metal inside them, and takes a macro output's diffusion as joined at
# the pin, where the strict check joins it only at the top of the macro's
# own route to the pin. A net that crosses a macro edge can so pass here and
# fail the strict check. The rule below estimates the strict ratio of every
# gate on such a net and puts an sg13g2_antennanp beside each gate pin at
# risk (doc/floorplan.rst, section 8).

source [file dirname [info script]]/load.tcl
load_stage_corners 5_4_eco.odb

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Ant.b limit without a diode, and the rule's margin below it
set strict_limit     200.0
set strict_margin    0.10
set strict_threshold [expr {$strict_limit * (1.0 - $strict_margin)}]

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "no sg13g2_antennanp in the loaded libraries"
}

# -----------------------------------------------------------------------------
# Pin figures
# -----------------------------------------------------------------------------

# The database keeps only the gate and diffusion areas of a macro pin, so the
# partial metal areas are read from the LEF files themselves. One statement a
# line, as the kit and flow/lef_antenna.py write them.
proc read_antenna_lef {path} {
  if {![file readable $path]} {
    error "no LEF $path"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream

  set figures [dict create]
  set macro ""
  set pin ""
  set in_port 0
  set oxide OXIDE1
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [string map {";" " "} [lindex [split $line "#"] 0]]]
    if {$words eq {}} {
      continue
    }
    set keyword [lindex $words 0]
    if {$keyword eq "MACRO"} {
      set macro [lindex $words 1]
      set pin ""
    } elseif {$keyword eq "PIN" && $macro ne ""} {
      set pin [lindex $words 1]
      set in_port 0
      set oxide OXIDE1
      dict set figures $macro $pin [dict create gate 0.0 diff 0.0 metal {} pin_layers {}]
    } elseif {$keyword eq "END" && $pin ne "" && [lindex $words 1] eq $pin} {
      set pin ""
    } elseif {$keyword eq "END" && $pin eq "" && [lindex $words 1] eq $macro} {
      set macro ""
    } elseif {$pin eq ""} {
      continue
    } elseif {$keyword eq "PORT"} {
      set in_port 1
    } elseif {$keyword eq "END"} {
      set in_port 0
    } elseif {$keyword eq "LAYER" && $in_port} {
      dict with figures $macro $pin {
        lappend pin_layers [lindex $words 1]
      }
    } elseif {$keyword eq "ANTENNAMODEL"} {
      set oxide [lindex $words 1]
    } elseif {$keyword in {ANTENNAGATEAREA ANTENNADIFFAREA ANTENNAPARTIALMETALAREA}} {
      set value [lindex $words 1]
      if {![string is double -strict $value]} {
        error "$path:$number: $keyword without a number"
      }
      if {$keyword eq "ANTENNAPARTIALMETALAREA"} {
        if {[lindex $words 2] ne "LAYER" || [llength $words] < 4} {
          error "$path:$number: $keyword without a layer"
        }
        dict set figures $macro $pin metal [lindex $words 3] $value
      } elseif {$keyword eq "ANTENNADIFFAREA"} {
        dict set figures $macro $pin diff [expr {max([dict get $figures $macro $pin diff], $value)}]
      } elseif {$oxide eq "OXIDE1"} {
        dict set figures $macro $pin gate [expr {max([dict get $figures $macro $pin gate], $value)}]
      }
    }
  }
  return $figures
}

set pin_figures [read_antenna_lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
  set pin_figures [dict merge $pin_figures [read_antenna_lef $sram_dir/lef/$macro.lef]]
}
set pin_figures [dict merge $pin_figures [read_antenna_lef $part_views/phlox_part.lef]]

proc figures_of {iterm} {
  global pin_figures
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $pin_figures [$master getName] $pin]} {
    error "no antenna figures of [$master getName] pin $pin in the LEF files read"
  }
  return [dict get $pin_figures [$master getName] $pin]
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

# -----------------------------------------------------------------------------
# Ratios of the routed top
# -----------------------------------------------------------------------------

# OpenROAD's report of one net gives, for each gate pin and each metal layer
# that reaches it, the cumulative metal ratio and the required ratio. The
# required ratio rises above the limit on the first layer that joins a
# diffusion of 0.16 um2 or more to the gate.
proc net_ratios {net} {
  global strict_limit
  set name [$net getName]

  # with_output_to_variable hides an error, so the status is kept
  set command [list check_antennas -net $name -verbose]
  with_output_to_variable report "set ::antenna_failed \[catch [list $command] ::antenna_message\]"
  if {$::antenna_failed} {
    error "check_antennas -net $name: $::antenna_message"
  }

  set ratios [dict create]
  set pin ""
  set level ""
  set cumulative ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^\[INFO ANT-000[12]\]} $line]} {
      continue
    } elseif {[regexp {^Net: (\S+)$} $line -> found]} {
      if {$found ne $name} {
        error "check_antennas reported net $found for $name"
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin]} {
      dict set ratios $pin {}
      set level ""
    } elseif {[regexp {^\s+Layer: (\S+)$} $line -> layer_name]} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "check_antennas report of $name names layer $layer_name"
      }
      set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : ""}]
      set cumulative ""
    } elseif {[regexp {^\s+Partial area ratio:\s+[0-9.]+$} $line]} {
      continue
    } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)$} $line -> value]} {
      if {$cumulative eq ""} {
        set cumulative $value
      }
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)\s*(\(VIOLATED\))?\s*$} $line -> value kind]} {
      if {$kind ni {{Gate area} {Side area} {Cumulative area} {Cumulative side area}}} {
        error "check_antennas report of $name: cannot read '$line'"
      }
      if {$kind ne "Cumulative area" || $level eq ""} {
        continue
      }
      if {$pin eq "" || $cumulative eq "" || $value < $strict_limit - 0.005} {
        error "check_antennas report of $name: cannot read '$line' on $layer_name"
      }
      dict lappend ratios $pin [list $level $cumulative $value]
    } else {
      error "check_antennas report of $name: cannot read '$line'"
    }
  }
  return $ratios
}

# -----------------------------------------------------------------------------
# Strict ratio at each gate across a macro edge
# -----------------------------------------------------------------------------

# A gate's strict ratio is the top's cumulative ratio on the layers below the
# one that first joins a diffusion to it, plus the metal inside the macros on
# those layers over the gate's area:
#   - a gate inside a macro adds the macro's metal on its pin;
#   - a macro output's diffusion joins no lower than the highest layer of the
#     macro's own route to the pin, and the macro's metal from the pin layer
#     up is on the gate's net meanwhile. A diffusion that OpenROAD sees below
#     the macro's pin layer is the top's own.
# Returns {estimate iterm net top_ratio inside_ratio join_level}, largest
# first.
proc strict_estimates {} {
  global strict_limit
  set block [ord::get_db_block]
  set estimates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      }
    }
    if {$macro_pins eq {}} {
      continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL"} {
      if {$terminals < 2} {
        continue
      }
      error "net [$net getName] at a macro pin has no routing"
    }

    # Macro drivers
    set drivers {}
    set driver_pin_level 99
    set driver_join 0
    set driver_metal {}
    foreach iterm $macro_pins {
      set figures [figures_of $iterm]
      if {[dict get $figures diff] <= 0.0} {
        continue
      }
      lappend drivers $iterm
      set pin_level 99
      foreach layer [dict get $figures pin_layers] {
        set pin_level [expr {min($pin_level, [routing_level $layer])}]
        set driver_join [expr {max($driver_join, [routing_level $layer])}]
      }
      set driver_pin_level [expr {min($driver_pin_level, $pin_level)}]
      dict for {layer area} [dict get $figures metal] {
        set level [routing_level $layer]
        set driver_join [expr {max($driver_join, $level)}]
        if {$level >= $pin_level} {
          lappend driver_metal $level $area
        }
      }
    }

    # Where a macro drives the net beside a diffusion of the top's own, a
    # second report without the macro's pin tells which joins first. The pin
    # is taken off the net for that report only.
    set ratios [net_ratios $net]
    set top_ratios {}
    set top_diffusion 0
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] && [dict get [figures_of $iterm] diff] > 0.0} {
        set top_diffusion 1
      }
    }
    if {$drivers ne {} && $top_diffusion} {
      foreach iterm $drivers {
        $iterm disconnect
      }
      set failed [catch {net_ratios $net} top_ratios]
      foreach iterm $drivers {
        $iterm connect $net
      }
      if {$failed} {
        error $top_ratios
      }
    }

    # Gates
    dict for {pin_path layers} $ratios {
      set split [string last / $pin_path]
      set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
      if {$split < 1 || $inst eq "NULL"} {
        error "check_antennas names $pin_path, not an instance pin"
      }
      set iterm [$inst findITerm [string range $pin_path [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "check_antennas names $pin_path, not a pin of [$net getName]"
      }
      set figures [figures_of $iterm]
      set gate [dict get $figures gate]
      if {$gate <= 0.0} {
        error "check_antennas judges $pin_path, which has no gate area in the LEF"
      }

      set join 99
      foreach entry $layers {
        lassign $entry level cumulative required
        if {$required > $strict_limit + 0.005} {
          set join $level
          break
        }
      }
      if {$join >= $driver_pin_level} {
        set top_join 99
        if {[dict exists $top_ratios $pin_path]} {
          foreach entry [dict get $top_ratios $pin_path] {
            lassign $entry level cumulative required
            if {$required > $strict_limit + 0.005} {
              set top_join $level
              break
            }
          }
        }
        set join [expr {min($top_join, max($join, $driver_join))}]
      }

      set top 0.0
      foreach entry $layers {
        lassign $entry level cumulative required
        if {$level < $join} {
          set top $cumulative
        }
      }
      set inside 0.0
      if {[[$inst getMaster] isBlock]} {
        dict for {layer area} [dict get $figures metal] {
          if {[routing_level $layer] < $join} {
            set inside [expr {$inside + $area}]
          }
        }
      }
      foreach {level area} $driver_metal {
        if {$level < $join} {
          set inside [expr {$inside + $area}]
        }
      }
      set inside [expr {$inside / $gate}]
      lappend estimates [list [expr {$top + $inside}] $iterm $net $top $inside $join]
    }
  }
  return [lsort -real -decreasing -index 0 $estimates]
}

proc strict_at_risk {title} {
  global strict_threshold
  set estimates [strict_estimates]
  set at_risk {}
  foreach estimate $estimates {
    if {[lindex $estimate 0] >= $strict_threshold} {
      lappend at_risk $estimate
    }
  }
  puts [format "%s: %d gates across macro edges, %d at %.1f or more" \
          $title [llength $estimates] [llength $at_risk] $strict_threshold]
  puts [format "  %-8s %-8s %-8s %-10s %-60s %s" Ratio Top Inside Join Pin Net]
  foreach estimate [lrange $estimates 0 [expr {max([llength $at_risk], 5) - 1}]] {
    lassign $estimate ratio iterm net top inside join
    set join_name [expr {$join < 99 ? [[[ord::get_db_tech] findRoutingLayer $join] getName] : "none"}]
    puts [format "  %-8.1f %-8.1f %-8.1f %-10s %-60s %s" $ratio $top $inside $join_name \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]]
  }
  return $at_risk
}

# -----------------------------------------------------------------------------
# Diodes
# -----------------------------------------------------------------------------

set diode_index 0

# Beside a macro's pin, just outside the edge that the pin lies on; beside a
# cell, on the pin itself, where legalization moves it to the next site
proc place_strict_diodes {at_risk} {
  global block dbu diode_master diode_index

  # Legalization may move a neighbour of a diode; its nets are routed again
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental

  set diodes {}
  foreach estimate $at_risk {
    lassign $estimate ratio iterm net
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set x $pin_x
    set y $pin_y
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set gap [expr {round(2.0 * $dbu)}]
      set edges [list \
        [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap - [$diode_master getWidth]}] $pin_y \
        [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y \
        [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap - [$diode_master getHeight]}] \
        [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]
      set nearest ""
      foreach {distance edge_x edge_y} $edges {
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set x $edge_x
          set y $edge_y
        }
      }
    }
    set diode [odb::dbInst_create $block $diode_master "strict_antenna_$diode_index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "Strict antenna diode %d on %s at %s/%s (%.1f), pin at (%.2f, %.2f)" \
            $diode_index [$net getName] [$inst getName] [[$iterm getMTerm] getName] $ratio \
            [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    lappend diodes $diode
    incr diode_index
  }

  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] eq $now} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Cells moved by legalization: $moved"
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    puts [format "  %s placed at (%.2f, %.2f) on %s" [$diode getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[[$diode findITerm A] getNet] getName]]
  }

  global_route -end_incremental
}

remove_fillers
place_strict_diodes [strict_at_risk "Strict antenna rule on 5_4_eco"]

# -----------------------------------------------------------------------------
# Route and fill again
# -----------------------------------------------------------------------------

set drc_report $build_dir/reports/5_5_antenna_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1

# The rule is judged again on each routing, since rerouted nets move. The
# rule's own reports use up the log's limit of ANT-0001 and ANT-0002 lines,
# so the count of each check is printed here.
for {set round 0} {$round < 3} {incr round} {
  set at_risk [strict_at_risk "Strict antenna rule, round $round"]
  set violations [check_antennas]
  puts "OpenROAD antenna check, round $round: $violations nets in violation"
  if {$at_risk eq {} && $violations == 0} {
    break
  }
  if {$at_risk ne {}} {
    place_strict_diodes $at_risk
  }
  if {$violations > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  }
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}

set at_risk [strict_at_risk "Strict antenna rule, routed"]
if {$at_risk ne {}} {
  error "[llength $at_risk] gates across macro edges stay at or above the strict antenna threshold"
}

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "OpenROAD antenna check, filled: [check_antennas] nets in violation"

save_stage 5_5_antenna.odb
