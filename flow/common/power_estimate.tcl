# ============================================================================
# power_estimate.tcl : stage power on a sign-off workload's activity
# ============================================================================
# The activity file of a sign-off run names the pins of its final netlist.
# Cells that a stage adds or renames take their activity from the timer's
# propagation, except clock-tree cells, which take that of the clock gate or
# port that drives their branch, so that a gated branch is never priced at
# the full clock rate.
if {$::env(DESIGN) eq "xbf_top"} {
  source flow/xbf_top/open.tcl
} else {
  source flow/common/open.tcl
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_case_analysis 0 [get_ports $test_inputs]

# parasitics of the stage
if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) ne "placement"} {
  if {[file extension $::env(POWER_PARASITICS)] eq ".spef"} {
    read_spef $::env(POWER_PARASITICS)
  } else {
    estimate_parasitics -$::env(POWER_PARASITICS)
  }
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# activity
# ----------------------------------------------------------------------------
# The file sets pins by transitions per second.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(POWER_ACTIVITY)

proc clock_cell {name} {
  regexp {^(clkbuf|clkload|clkinv|cts_)} $name
}

# Walks up a clock branch to the first driver that is not a tree cell.
proc branch_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return ""
    }
    set instance [get_cells -of_objects $driver]
    if {![clock_cell [get_full_name $instance]]} {
      return $driver
    }
    set input [lindex [get_pins -of_objects $instance -filter "direction==input"] 0]
    set net [get_nets -quiet -of_objects $input]
  }
  return ""
}

set branches 0
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  if {![clock_cell $name]} {
    continue
  }
  set source [branch_source [lindex [get_pins -of_objects $instance -filter "direction==output"] 0]]
  if {$source eq ""} {
    continue
  }
  set key [string map {\\ {} / .} [get_full_name $source]]
  if {![info exists ::so::activity($key)]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
  }
  incr branches
}
puts "power: $branches clock-tree cells take their branch's activity"
if {[info exists ::env(POWER_OVERRIDE)]} {
  source $::env(POWER_OVERRIDE)
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
proc cell_class {name cell} {
  if {[clock_cell $name]} {
    return clock_tree
  }
  foreach {pattern class} {
    {dlclkp|sdlclkp}                 clock_gate
    {__(s?df|s?edf|dl|sdl)[a-z]*_}   register
  } {
    if {[regexp $pattern $cell]} {
      return $class
    }
  }
  foreach {prefix class} {
    rebuffer repair_setup split repair_setup load_slew repair_electrical max_cap repair_electrical
    max_length repair_electrical wire repair_electrical hold repair_hold ANTENNA antenna antbuf antenna
    input port output port spare spare
  } {
    if {[string match $prefix* $name]} {
      return $class
    }
  }
  if {[regexp {sram} $cell]} {
    return sram
  }
  return logic
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set class_total {}
array set class_count {}
set grand 0.0
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  set figures [sta::instance_power $instance [sta::cmd_scene]]
  set class [cell_class $name $cell]
  puts $table [join [list $name $cell $class {*}$figures] \t]
  set total [lindex $figures 3]
  set grand [expr {$grand + $total}]
  if {![info exists class_total($class)]} {
    set class_total($class) 0.0
    set class_count($class) 0
  }
  set class_total($class) [expr {$class_total($class) + $total}]
  incr class_count($class)
}
close $table

foreach class [lsort [array names class_total]] {
  puts [format "power: %-18s %6d cells %8.3f mW" $class $class_count($class) [expr {$class_total($class) * 1e3}]]
}
puts [format "power: %-18s %6s       %8.3f mW" total "" [expr {$grand * 1e3}]]
