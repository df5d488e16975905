# ============================================================================
# paths.tcl : setup through each clamp output at one corner
# ============================================================================
set ::clock_tree_built 1
set mode_as_written 1
source flow/common/open.tcl
source flow/$design/route.tcl
source $::env(METAL_MAP)

set corner [lindex $corners 0]
read_spef $results/final.$corner.spef

set report $results/paths.$corner.rpt
close [open $report w]
set spares {}
foreach {inst_name pin source} [concat $clamp_connections $clamp_outputs] {
  if {[string match spare:*buf_* $source]} {
    lappend spares [string range $source 6 end]
  } elseif {[string match spare_*buf_* $inst_name] && $pin eq "X"} {
    lappend spares $inst_name
  }
}
foreach spare [lsort -unique $spares] {
  set path [lindex [find_timing_paths -through [get_pins $spare/X] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "paths: no timed path through $spare/X"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack    [get_property $path slack]
  puts [format "paths: %-7s %-26s to %-44s setup %7.3f ns" $corner $spare $endpoint $slack]
  report_checks -through [get_pins $spare/X] -path_delay max -fields {slew cap fanout} -digits 3 >> $report
}

# worst slew on each changed net
foreach name [split [string trim [read [open $results/changed_nets.txt]]] "\n"] {
  set worst 0.0
  set loads 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    incr loads
  }
  puts [format "slew: %-7s %-40s %3d pins, worst %.3f ns" $corner $name $loads $worst]
}
