# =============================================================================
# power_groups.tcl
# Power of one database by cell group
# =============================================================================

# Environment: POWER_ODB, POWER_LIBS (typical Liberty files), POWER_ACTIVITY
# (sign-off's activity annotation), POWER_OUT; POWER_SPEF for a routed
# database, else wires are estimated from the placement.
foreach name {POWER_ODB POWER_LIBS POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "POWER ERROR $name not set"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file dirname [info script]]/../flow/corner_rc.tcl

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set_corner_rc $platform_dir typ
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The annotation names pins of the final netlist. Clock buffers that a stage
# added or renamed take the activity of the nearest annotated pin upstream,
# which is the gate or port that feeds their subtree.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_ACTIVITY)

proc pin_key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

proc upstream_activity {pin depth} {
  set key [pin_key $pin]
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  if {$depth > 40} {
    return {}
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set key [pin_key $driver]
    if {[info exists ::so::activity($key)]} {
      return $::so::activity($key)
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      return [upstream_activity [get_pins [get_full_name $inst]/A] [expr {$depth + 1}]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set key [get_full_name $port]
    if {[info exists ::so::activity($key)]} {
      return $::so::activity($key)
    }
  }
  return {}
}

set filled 0
set unknown 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {![regexp {^(clkbuf|clkload|cts|delaybuf|hold)} $name] && ![regexp {^sg13g2_(buf|inv)_} $cell]} {
    continue
  }
  set input [get_pins -quiet $name/A]
  if {$input eq "" || [info exists ::so::activity([pin_key $input])]} {
    continue
  }
  set activity [upstream_activity $input 0]
  if {$activity eq ""} {
    incr unknown
    continue
  }
  sta::set_power_pin_activity $input {*}$activity
  foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    sta::set_power_pin_activity $output {*}$activity
  }
  incr filled
}
puts "POWER buffers given upstream activity $filled, left to propagation $unknown"

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

proc cell_group {name cell} {
  if {[regexp {^RM_} $cell] || $cell eq "phlox_part"} { return macro }
  if {[regexp {slgcp|lgcp} $cell]} { return clock_gate }
  if {[regexp {^sg13g2_(s?df|dl)} $cell]} { return register }
  if {[regexp {fill|decap|tap|antenna} $cell]} { return physical }
  if {[regexp {^(clkbuf|clkload)} $name]} { return clock_buffer }
  return logic
}

set registers {}
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
set rows {}
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set group [cell_group $name $cell]
  dict set rows $name [list $cell $group {*}[sta::instance_power $inst [sta::cmd_scene]]]
  if {$group eq "register"} {
    lappend registers $inst
  }
}

# A register's power with its data pins still is its clock pin's share
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      continue
    }
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set duty 0.5
    if {[info exists ::so::activity([pin_key $pin])]} {
      set duty [lindex $::so::activity([pin_key $pin]) 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}
set clock_share {}
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict set clock_share $name [expr {[lindex $power 0] + [lindex $power 1]}]
}

dict for {name row} $rows {
  set share 0
  if {[dict exists $clock_share $name]} {
    set share [dict get $clock_share $name]
  }
  puts $table [join [list $name {*}$row $share] \t]
}
close $table
puts "POWER INSTANCES [dict size $rows]"
