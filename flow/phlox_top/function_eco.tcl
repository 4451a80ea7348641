# =============================================================================
# function_eco.tcl
# Netlist change of eco/ on the routed top
# =============================================================================
#
# eco/ring_reset_access.patch lets a readback whose ring transfer was
# abandoned issue at once:
#   readback_issue = readback_pending & (readback_abandoned | ~init_active & ~phase_stage)
# The routed top computes the old term on the net u_timing_loops.readback_issue,
# so the change is one sg13g2_a21o_1 between that net's driver and its loads:
#   readback_issue = readback_pending & access_abandoned | old readback_issue
# The new input readback_abandoned is u_ring_node.access_abandoned, a
# register of the same clock. Every other cell keeps its place.

source [file dirname [info script]]/load.tcl
set eco_base $::env(ECO_BASE)
set build_dir $eco_base
load_stage_corners 6_final.odb
set build_dir $::env(TOP_BUILD)

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the database"
  }
  return $net
}

# -----------------------------------------------------------------------------
# Netlist change
# -----------------------------------------------------------------------------

set issue_net     [find_net $block u_timing_loops.readback_issue]
set pending_net   [find_net $block u_timing_loops.readback_pending]
set abandoned_net [find_net $block u_ring_node.access_abandoned]

set drivers {}
foreach iterm [$issue_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend drivers $iterm
  }
}
if {[llength $drivers] != 1} {
  error "u_timing_loops.readback_issue has [llength $drivers] drivers, not one"
}
set driver [lindex $drivers 0]
set driver_inst [$driver getInst]
puts "ECO: readback_issue driven by [$driver_inst getName] ([[$driver_inst getMaster] getName])"

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fill and decap cells near the driver make room for the new cell. Every
# other fill cell stays, so that [frozen] counts only these as removed.
lassign [$driver_inst getLocation] driver_x driver_y
set window [expr {round(12.0 * $dbu)}]
set cleared 0
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) <= $window && abs($y - $driver_y) <= $window} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "ECO: $cleared fill cells removed within 12 um of the driver"

global_route -start_incremental

set gate_master [[ord::get_db] findMaster sg13g2_a21o_1]
if {$gate_master eq "NULL"} {
  error "no sg13g2_a21o_1 in the loaded libraries"
}
set base_net [odb::dbNet_create $block u_timing_loops.readback_issue_base]
$driver disconnect
$driver connect $base_net

set gate [odb::dbInst_create $block $gate_master eco_readback_issue]
[$gate findITerm A1] connect $pending_net
[$gate findITerm A2] connect $abandoned_net
[$gate findITerm B1] connect $base_net
[$gate findITerm X] connect $issue_net
$gate setLocation $driver_x $driver_y
$gate setPlacementStatus PLACED

# Only the new cell may move: every other cell is locked while it is
# legalized, and set back to placed after
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && ![string match FILLER_* $name] && [dict get $placed $name] ne \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "legalizing the ECO cell moved $moved other cells"
}
lassign [$gate getLocation] x y
puts [format "ECO: %s placed at (%.2f, %.2f), 0 other cells moved" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

foreach net [list $issue_net $pending_net $abandoned_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Route and fill again
# -----------------------------------------------------------------------------

file mkdir $build_dir/reports
set drc_report $build_dir/reports/6_1_function_drc.rpt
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

save_stage 6_1_function.odb
