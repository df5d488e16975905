# ============================================================================
# correlate.tcl : slews of the routed top on several parasitic sets
# ============================================================================
set ::clock_tree_built 1
set mode_as_written 1
source flow/xbf_top/open.tcl
source flow/$design/route.tcl

# ----------------------------------------------------------------------------
# slews over a floor
# ----------------------------------------------------------------------------
# Every load pin whose slew at the slow corner is over the floor, read from
# the report of pins over a limit set at the floor.
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 0.25}]

proc slews_over {floor} {
  set_max_transition $floor [current_design]
  set report $::results/correlate.tmp.rpt
  report_check_types -max_slew -violators -digits 4 > $report
  set slews [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      if {![dict exists $slews $pin] || $slew > [dict get $slews $pin]} {
        dict set slews $pin $slew
      }
    }
  }
  close $file
  file delete $report
  return $slews
}

# ----------------------------------------------------------------------------
# parasitic sets
# ----------------------------------------------------------------------------
# Each set is a label and a SPEF of the slow corner's wires. The label
# "cuts" extracts the routed wires here, with the kit's contact resistances
# on the cut layers.
set sets {}
foreach {label path} $::env(CORRELATE_SETS) {
  if {$label eq "cuts"} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $cut_resistances {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules_dir/[dict get $extraction_rules slow]
    write_spef $path
  }
  read_spef -corner slow $path
  dict set sets $label [slews_over $floor]
  puts "correlate: $label [dict size [dict get $sets $label]] pins over $floor ns"
}

# ----------------------------------------------------------------------------
# table
# ----------------------------------------------------------------------------
# One line per pin over the floor in any set, slews in ns, "-" where a set
# reads it under the floor.
set labels [dict keys $sets]
set pins [dict create]
foreach label $labels {
  foreach pin [dict keys [dict get $sets $label]] {
    dict set pins $pin 1
  }
}
set table [open $::env(CORRELATE_OUT) w]
puts $table "# pin [join $labels { }]"
foreach pin [lsort [dict keys $pins]] {
  set row [list $pin]
  foreach label $labels {
    lappend row [expr {[dict exists $sets $label $pin] ? [dict get $sets $label $pin] : "-"}]
  }
  puts $table [join $row " "]
}
close $table
puts "correlate: [dict size $pins] pins written to $::env(CORRELATE_OUT)"
