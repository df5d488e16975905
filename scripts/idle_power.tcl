# ============================================================================
# idle_power.tcl : cell power of the workload's windows from its dump
# ============================================================================
set results $::env(POWER_RESULTS)

proc fail {text} {
  puts "power: FAIL: $text"
  exit 1
}

foreach path [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_NETLISTS) \
                $::env(POWER_TOP_SPEF) $::env(POWER_PART_SPEF) $::env(POWER_VCD)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}
file mkdir $results

# ----------------------------------------------------------------------------
# design and parasitics
# ----------------------------------------------------------------------------
if {[info commands read_lef] ne ""} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(POWER_TOP)

set leaf_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical]} {
    incr leaf_pins
  }
}
puts "power: $leaf_pins pins"

read_spef $::env(POWER_TOP_SPEF)
foreach instance $::env(POWER_INSTANCES) {
  read_spef -path $instance $::env(POWER_PART_SPEF)
}

# Only the ports' drivers and loads are taken from the constraints. A clock
# of the constraints would toggle gated trees at its full rate, so every
# activity, the clocks' included, comes from the dump.
if {$::env(POWER_SDC) ne ""} {
  set text [string map [list "\\\n" " "] [read [open $::env(POWER_SDC)]]]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_load|set_driving_cell|set_input_transition)\s} $line]} {
      eval $line
    }
  }
}

# ----------------------------------------------------------------------------
# windows
# ----------------------------------------------------------------------------
foreach {window begin end} $::env(POWER_WINDOWS) {
  read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
  report_power -format json > $results/$window.json
  report_power > $results/$window.rpt
  puts "power: window $window from $begin to $end read"
}
