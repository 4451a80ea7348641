# =============================================================================
# floorplan.tcl
# Outline, partitions, SRAMs, keep-out, pins and scan flops
# =============================================================================

source [file dirname [info script]]/load.tcl

# Round up to a grid in database units, to avoid float steps
proc snap_up {value grid} {
  set step [expr {round($grid * 1000)}]
  return [expr {int(ceil(round($value * 1000) / double($step))) * $step / 1000.0}]
}

# Shift a placed macro by less than one pitch so that one of its signal pins
# lies on a track of the given layer, toward the east when direction is 1
proc align_to_track {inst layer_name direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set pitch [lindex [$grid getGridX] 1]
  set first [lindex [$grid getGridX] 0]
  set pitch [expr {$pitch - $first}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set center [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set offset [expr {($center - $first) % $pitch}]
        if {$offset == 0} {
          return
        }
        set shift [expr {$direction > 0 ? $pitch - $offset : -$offset}]
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
        return
      }
    }
  }
  error "[$inst getName] has no signal pin on $layer_name"
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

read_views
read_slow_libraries
read_verilog $build_dir/1_synth.v
link_design phlox_top
read_sdc $top_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesis figures
# -----------------------------------------------------------------------------

array set count {logic 0 buffer 0 tie 0 sram 0 partition 0}
array set area  {logic 0 buffer 0 tie 0 sram 0 partition 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "phlox_part"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach kind {logic buffer tie sram partition} {
  puts [format "Synthesis %-10s %7d cells %12.1f um2" $kind $count($kind) $area($kind)]
}

# -----------------------------------------------------------------------------
# Netlist cleanup
# -----------------------------------------------------------------------------

# Yosys maps one tie cell for the whole top, so split it before buffers go
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}

# ABC leaves a buffer on every other net, and repair_design sizes them afresh
remove_buffers

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set part_master [[ord::get_db] findMaster phlox_part]
set part_width  [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

set channel   $::env(PART_CHANNEL)
set keepout   $::env(KEEPOUT_SIZE)
set spine_min $::env(SPINE_MIN)
set margin_x  [snap_up $::env(CORE_MARGIN) 0.48]
set margin_y  [snap_up $::env(CORE_MARGIN) 3.78]

# The square is the larger of the cluster width and the east column, which
# stands on the keep-out and holds its spine in whole rows. When the column
# sets it, the spare width goes to the x margins, so the channel keeps its
# setting.
set east_rows [expr {ceil(($keepout + 2 * $part_height + $spine_min - $margin_y) / 3.78 - 1e-6)}]
set die [expr {max(2 * $part_width + $channel + 2 * $margin_x, $east_rows * 3.78 + 2 * $margin_y)}]
set die [snap_up $die 0.48]
set margin_x [expr {max($margin_x, floor(($die - 2 * $part_width - $channel) / 0.96 + 1e-6) * 0.48)}]
set core_width  [expr {$die - 2 * $margin_x}]
set core_height [expr {floor(($die - 2 * $margin_y) / 3.78 + 1e-6) * 3.78}]
set core_top    [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]

set west_x      $margin_x
set east_x      [expr {$margin_x + $core_width - $part_width}]
set south_y     $margin_y
set north_y     [expr {$core_top - $part_height}]
set lifted_y    $keepout
set spine_south [expr {$south_y + $part_height}]
set spine_north $north_y
set east_floor  [expr {$lifted_y + $part_height}]

puts [format "Partition     %8.2f x %8.2f um" $part_width $part_height]
puts [format "Die           %8.2f x %8.2f um, core %8.2f x %8.2f um" $die $die $core_width $core_height]
puts [format "West spine    %8.2f um, east spine %8.2f um" \
  [expr {$spine_north - $spine_south}] [expr {$spine_north - $east_floor}]]
if {$spine_north - $east_floor < $spine_min - 1e-6} {
  error [format "the east spine is %.2f um, below %.2f" [expr {$spine_north - $east_floor}] $spine_min]
}

# -----------------------------------------------------------------------------
# Tracks and layers
# -----------------------------------------------------------------------------

# The platform's own pitches miss the cell pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Port edges face the spine, and the bin and record ports of all four meet
# at its middle
array set part_slot [list \
  0 [list MX   $west_x $north_y  1] \
  1 [list R180 $east_x $north_y -1] \
  2 [list R0   $west_x $south_y  1] \
  3 [list MY   $east_x $lifted_y -1]]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "phlox_part"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_part([0-3])$} $name -> group] || [lsearch $placed $group] >= 0} {
    error "unexpected partition instance $name"
  }
  lassign $part_slot($group) orient x y toward_channel
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  align_to_track $inst Metal4 $toward_channel
  $inst setPlacementStatus FIRM
  lappend placed $group
  puts [format "Placed %-8s %-4s at %8.2f %8.2f" $name $orient \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
if {[llength $placed] != 4} {
  error "expected four phlox_part instances, found [llength $placed]"
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# Both loop SRAMs stand in the tall west spine with their pin edges facing a
# shared band of loop logic. Each keeps its halo plus a strip of rows from the
# partition port edge, so no macro stands in front of a port group.
set sram_halo      [lindex $::env(MACRO_PLACE_HALO) 0]
set port_clearance $::env(PORT_CLEARANCE)
set sram_x         [snap_up [expr {$margin_x + $::env(SRAM_WEST_OFFSET)}] 0.48]

set state_sram {}
set estimate_sram {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend state_sram $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend estimate_sram $inst }
  }
}
if {[llength $state_sram] != 1 || [llength $estimate_sram] != 1} {
  error "expected one 256x64 and one 256x32 SRAM"
}

set state_height    [expr {double([[$state_sram getMaster] getHeight]) / $dbu}]
set estimate_height [expr {double([[$estimate_sram getMaster] getHeight]) / $dbu}]
set state_y         [snap_up [expr {$spine_south + $port_clearance}] 0.42]
set estimate_y      [expr {floor(($spine_north - $port_clearance - $estimate_height) / 0.42) * 0.42}]
set band            [expr {$estimate_y - $state_y - $state_height - 2 * $sram_halo}]
if {$band < 10 * 3.78} {
  error [format "the loop band between the SRAM halos is %.2f um" $band]
}
puts [format "Loop band     %8.2f um of rows between the SRAM halos" $band]

place_macro -macro_name [$state_sram getName]    -location [list $sram_x $state_y]    -orientation MX -exact
place_macro -macro_name [$estimate_sram getName] -location [list $sram_x $estimate_y] -orientation R0 -exact
foreach inst [list $state_sram $estimate_sram] {
  align_to_track $inst Metal2 1
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and placement blockages
# -----------------------------------------------------------------------------

set part_halo $::env(PART_HALO)
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo

# The partitions stand on the core edge, and the core margin may be narrower
# than their halo, so each blockage is clipped to the die
proc block_around {inst halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, [$die xMin] / double($dbu))}] \
    [expr {max([$box yMin] / double($dbu) - $halo, [$die yMin] / double($dbu))}] \
    [expr {min([$box xMax] / double($dbu) + $halo, [$die xMax] / double($dbu))}] \
    [expr {min([$box yMax] / double($dbu) + $halo, [$die yMax] / double($dbu))}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "phlox_part"} {
    block_around $inst $part_halo
  } elseif {[$master isBlock]} {
    block_around $inst $sram_halo
  }
}

# The strip between u_part3 and the keep-out is reached only through the
# channel, and logic spilt into it split the estimator over a millimetre, so
# it holds no cells. It still counts as free area for utilization.
set lifted [[$block findInst u_part3] getBBox]
create_blockage -region [list \
  [expr {[$lifted xMin] / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}] \
  [expr {$die - $keepout}] [expr {[$lifted yMin] / double($dbu)}]]

# The channel beyond the spines carries only wires and their buffers. Logic
# that settled at its mouths was reached only by wires bent into the
# partitions' edge, so placement is thinned there.
set core       [$block getCoreArea]
set north_west [[$block findInst u_part0] getBBox]
set north_east [[$block findInst u_part1] getBBox]
set south_west [[$block findInst u_part2] getBBox]
set south_east [[$block findInst u_part3] getBBox]
create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list \
  [expr {[$north_west xMax] / double($dbu)}] [expr {[$north_west yMin] / double($dbu)}] \
  [expr {[$north_east xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list \
  [expr {[$south_west xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$south_east xMin] / double($dbu)}] [expr {[$south_west yMax] / double($dbu)}]]

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# Nothing may enter the south-east corner: no cell, no row, no wire on any
# layer, power included, and no pin
set keepout_x [expr {$die - $keepout}]
create_blockage -region [list $keepout_x 0 $die $keepout]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($keepout_x * $dbu)}] 0 [expr {round($die * $dbu)}] [expr {round($keepout * $dbu)}]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout * $dbu) || [$box xMax] <= round($keepout_x * $dbu)} {
    continue
  }
  set site     [$row getSite]
  set name     [$row getName]
  set orient   [$row getOrient]
  set spacing  [$row getSpacing]
  set x_start  [$box xMin]
  set y_start  [$box yMin]
  set sites    [expr {(round($keepout_x * $dbu) - $x_start) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y_start $orient HORIZONTAL $sites $spacing
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Bins enter west in four bands along the west spine, with the clock and reset
# at its middle. Corrections leave east above the keep-out. Ring, scan and
# test pins sit on the north edge over the channel between the columns.
set spine_step [expr {($spine_north - $spine_south) / 9.0}]
proc west_band {from to} {
  global spine_south spine_step
  return left:[expr {$spine_south + $from * $spine_step}]-[expr {$spine_south + $to * $spine_step}]
}

set_io_pin_constraint -pin_names [get_ports bin0_*]   -region [west_band 7 9]
set_io_pin_constraint -pin_names [get_ports bin1_*]   -region [west_band 5 7]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region [west_band 4 5]
set_io_pin_constraint -pin_names [get_ports bin2_*]   -region [west_band 2 4]
set_io_pin_constraint -pin_names [get_ports bin3_*]   -region [west_band 0 2]
set_io_pin_constraint -pin_names [get_ports corr_*]   -region right:[expr {$east_floor + 10}]-[expr {$spine_north - 10}]

set channel_west [expr {[[[$block findInst u_part0] getBBox] xMax] / double($dbu)}]
set channel_east [expr {[[[$block findInst u_part1] getBBox] xMin] / double($dbu)}]
set_io_pin_constraint \
  -pin_names [get_ports {ring_* scan_* test_mode}] \
  -region top:[expr {$channel_west + 2}]-[expr {$channel_east - 2}]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Swap before the power grid exists, since scan_replace crashes on IHP after it
scan_replace

report_design_area
save_stage 2_1_floorplan.odb
