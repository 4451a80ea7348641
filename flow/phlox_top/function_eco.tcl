# =============================================================================
# function_eco.tcl
# Netlist change of eco/ on the routed top
# =============================================================================
#
# eco/ring_reset_access.patch lets a readback whose ring transfer was
# abandoned issue at once:
#   readback_issue = readback_pending & (readback_abandoned | ~init_active & ~phase_stage)
# The routed top computes the old term on the net u_timing_loops.readback_issue,
# so one sg13g2_a21o_1 goes between that net's driver and its loads:
#   readback_issue = readback_pending & access_abandoned | old readback_issue
# and one sg13g2_or2_1 into the clear of readback_pending, which synthesis
# built apart from that net. The new input readback_abandoned is
# u_ring_node.access_abandoned, a register of the same clock. Every other
# cell keeps its place.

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

# The register's clear does not read that net: synthesis gave
# u_timing_loops.readback_pending an sg13g2_o21ai_1 at its D pin,
#   D = ~((~readback_pending | issue) & ~readback_request)
# so an sg13g2_or2_1 puts access_abandoned into the issue term there.
set pending_flop [$block findInst {u_timing_loops.readback_pending$_DFFE_PN0P_}]
if {$pending_flop eq "NULL"} {
  error "ECO register u_timing_loops.readback_pending is not in the database"
}
set next_net [[$pending_flop findITerm D] getNet]
set next_drivers {}
foreach iterm [$next_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend next_drivers $iterm
  }
}
set next_gate [[lindex $next_drivers 0] getInst]
if {[llength $next_drivers] != 1 || [[$next_gate getMaster] getName] ne "sg13g2_o21ai_1"} {
  error "the D pin of u_timing_loops.readback_pending is not driven by one sg13g2_o21ai_1"
}
set issue_pin ""
foreach pin_name {A1 A2} {
  set net [[$next_gate findITerm $pin_name] getNet]
  set inverted 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_inv_1" &&
        [[[$iterm getInst] findITerm A] getNet] eq $pending_net} {
      set inverted 1
    }
  }
  if {!$inverted} {
    lappend issue_pin $pin_name
  }
}
if {[llength $issue_pin] != 1} {
  error "[$next_gate getName] has no single issue input beside ~readback_pending"
}
set issue_iterm [$next_gate findITerm $issue_pin]
set old_issue_net [$issue_iterm getNet]
puts "ECO: readback_pending D from [$next_gate getName], issue term [$old_issue_net getName] on $issue_pin"


set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fill and decap cells near the two drivers make room for the new cells.
# Every other fill cell stays.
set window [expr {round(12.0 * $dbu)}]
set cleared 0
set centres {}
foreach inst [list $driver_inst $next_gate] {
  lappend centres [$inst getLocation]
}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach centre $centres {
    lassign $centre centre_x centre_y
    if {abs($x - $centre_x) <= $window && abs($y - $centre_y) <= $window} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "ECO: $cleared fill cells removed within 12 um of the drivers"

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
$gate setLocation {*}[$driver_inst getLocation]
$gate setPlacementStatus PLACED

set or_master [[ord::get_db] findMaster sg13g2_or2_1]
if {$or_master eq "NULL"} {
  error "no sg13g2_or2_1 in the loaded libraries"
}
set clear_net [odb::dbNet_create $block u_timing_loops.readback_clear]
$issue_iterm disconnect
$issue_iterm connect $clear_net
set clear_gate [odb::dbInst_create $block $or_master eco_readback_clear]
[$clear_gate findITerm A] connect $old_issue_net
[$clear_gate findITerm B] connect $abandoned_net
[$clear_gate findITerm X] connect $clear_net
lassign [$next_gate getLocation] next_x next_y
$clear_gate setLocation $next_x $next_y
$clear_gate setPlacementStatus PLACED

# Only the new cells may move: every other cell is locked while it is
# legalized, and set back to placed after
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && $inst ne $clear_gate && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach new_cell [list $gate $clear_gate] {
  lassign [$new_cell getLocation] x y
  puts [format "ECO: %s placed at (%.2f, %.2f), 0 other cells moved" [$new_cell getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

foreach net [list $issue_net $pending_net $abandoned_net $old_issue_net $next_net] {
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
