# =============================================================================
# eco.tcl
# Setup and hold repair on extracted parasitics of the routed top
# =============================================================================

source [file dirname [info script]]/load.tcl
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
load_stage_corners $eco_from.odb

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# Repair up to here saw estimated wires only, which read the long spine nets
# differently from the extracted layout. Each corner reads sign-off's own
# extraction of the routed stage.
set parasitics $build_dir/extract/$eco_from/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Partition hold budget
# -----------------------------------------------------------------------------

# Flat timing holds each partition input to the partition's hold budget, so
# that outside data changes no earlier than the mean clock at the partition's
# registers. The partition's Liberty view carries only the inside hold check,
# which left u_part2's bin inputs 25 ps inside that budget in R10 at a top
# hold slack of 0.18 ns. An input with less than 0.30 ns of hold slack and
# more than 1.5 ns of setup slack gets a delay cell beside its pin.
set dbu          [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set hold_cells   0
foreach pin [get_pins u_part*/*] {
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input" ||
      [regexp {/(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} $name]} {
    continue
  }
  set hold  [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "" || $hold >= 0.30 || $setup <= 1.5} {
    continue
  }
  lassign [split $name /] inst_name term_name
  set part  [$block findInst $inst_name]
  set iterm [$part findITerm $term_name]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box   [$part getBBox]
  set step  [expr {round(15.0 * $dbu)}]
  set cell_y [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? [$box yMax] + $step : [$box yMin] - 2 * $step}]
  set cell [odb::dbInst_create $block $delay_master "partition_hold_${eco_to}_$hold_cells"]
  set feed [odb::dbNet_create $block "partition_hold_feed_${eco_to}_$hold_cells"]
  $cell setLocation $pin_x $cell_y
  $cell setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $feed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $feed
  puts [format "Partition hold cell %d at %s: hold %.3f ns, setup %.3f ns" $hold_cells $name $hold $setup]
  incr hold_cells
}
puts "Partition hold cells: $hold_cells"

# The corner extraction is sign-off's, so the margins cover only the long
# spine wires that this round reroutes
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_buffering

read_sdc $shift_sdc
repair_timing -setup -repair_tns 100 -skip_buffering
read_sdc $top_sdc
set_propagated_clock [all_clocks]

unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -repair_tns 100
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# Nets whose pins were added, resized or moved are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Changed instances: $changed"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Route and fill again
# -----------------------------------------------------------------------------

set drc_report $build_dir/reports/${eco_to}_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1

# The rerouted nets can break antenna rules again, and each round of diodes
# needs room in the rows and the router again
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

save_stage $eco_to.odb
