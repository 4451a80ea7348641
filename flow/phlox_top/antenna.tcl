# =============================================================================
# antenna.tcl
# Diodes on the nets that the strict antenna check of the flat GDS fails
# =============================================================================
#
# The strict antenna check (scripts/antenna_strict.py) reads the flat GDS
# and counts a layer's metal unless a diode-sized diffusion is joined to the
# gate by that layer or a lower one. OpenROAD's checker sees the gates inside
# an SRAM or a partition only as the figures in their abstracts, and counts
# any driver on the net as protection, so a few nets pass here and fail
# there. Each such net gets an sg13g2_antennanp beside the pin of the gate
# that the check marked, so that the diode joins it on the lowest layers.
#
# Nets marked by the strict check of the flat GDS of R14 (ratio against the
# limit of 200, from the first layer that fails):
#   - u_timing_loops.u_estimate_ram.g_256x32.u_macro A_ADDR[1]: gates inside
#     the loop SRAM, 219.9 from Metal3, driven by a top buffer;
#   - _19469_ B (sg13g2_nand2_1): top gate on rec_data[685], which the
#     partition output u_part2/rec_data[93] drives, 206.6 from Metal4;
#   - u_part3 scan_in[4]: the partition's input buffer, 228.6 from Metal4,
#     driven by a top buffer.
# Each entry names the sink pin and the net that it must be on, so that a
# flow whose names have moved stops here instead of placing a diode on a
# net that the check never marked.

source [file dirname [info script]]/load.tcl
load_stage_corners 5_4_eco.odb

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strict_sinks {
  {u_timing_loops.u_estimate_ram.g_256x32.u_macro A_ADDR[1] net11111}
  {_19469_ B rec_data[685]}
  {u_part3 scan_in[4] net7013}
}

# -----------------------------------------------------------------------------
# Diodes
# -----------------------------------------------------------------------------

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "no sg13g2_antennanp in the loaded libraries"
}

# Legalization may move a neighbour of a diode; its nets are routed again
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

set diodes {}
set index 0
foreach sink $strict_sinks {
  lassign $sink inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "strict antenna sink $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "strict antenna sink $inst_name/$pin_name has no net"
  }
  set net [$iterm getNet]
  # The database escapes the brackets of a bus bit's name
  set found_name [string map {\\ ""} [$net getName]]
  if {$found_name ne $net_name} {
    error "strict antenna sink $inst_name/$pin_name is on $found_name, not $net_name"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "strict antenna sink $inst_name/$pin_name has no pin shape"
  }
  # Beside a block's pin, just outside the edge that the pin lies on; beside
  # a cell, on the pin itself, where legalization moves it to the next site
  set box [$inst getBBox]
  set x $pin_x
  set y $pin_y
  if {[[$inst getMaster] isBlock]} {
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
  set diode [odb::dbInst_create $block $diode_master "strict_antenna_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "Strict antenna diode %d on %s at %s/%s, pin at (%.2f, %.2f)" \
          $index $net_name $inst_name $pin_name [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  lappend diodes $diode
  incr index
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
  set net [[$diode findITerm A] getNet]
  puts [format "  %s placed at (%.2f, %.2f) on %s" [$diode getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
}

global_route -end_incremental

# -----------------------------------------------------------------------------
# Route and fill again
# -----------------------------------------------------------------------------

set drc_report $build_dir/reports/5_5_antenna_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1

for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas

save_stage 5_5_antenna.odb
