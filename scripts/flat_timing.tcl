# ============================================================================
# flat_timing.tcl : timing across the hierarchy at one corner
# ============================================================================
set corner    $::env(FLAT_CORNER)
set results   $::env(FLAT_RESULTS)
set instances $::env(FLAT_INSTANCES)
set failures  0

proc fail {text} {
  puts "flat: FAIL: $text"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}

# slack in ns of the worst path of a query, or {} without a path
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set slack {}
  set pin   {}
  foreach end $ends {
    set value [expr {[$end slack] * 1e9}]
    if {$slack eq {} || $value < $slack} {
      set slack $value
      set pin   [get_full_name [[$end path] pin]]
    }
  }
  return [list $slack $pin]
}

proc shown {result} {
  lassign $result slack pin
  if {$slack eq {}} {
    return [format "%9s" "-"]
  }
  return [format "%9.3f" $slack]
}

foreach path [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)] {
  need $path
}
foreach {mode sdc} $::env(FLAT_MODES) {
  need $sdc
}
file mkdir $results
file delete -force $results/clocks.$corner.[join [dict keys [dict create {*}$::env(FLAT_MODES)]] _].txt

# ----------------------------------------------------------------------------
# design and parasitics
# ----------------------------------------------------------------------------
if {[info commands read_lef] ne ""} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $::env(FLAT_TOP)"
  }
  read_spef -path $instance $::env(FLAT_PART_SPEF)
}

set annotation $results/annotation.$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set text [read [open $annotation]]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count names partial]} {
  fail "no annotation counts in $annotation"
}

# A driver without loads, such as an unused macro output, needs no wire.
set loaded {}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  set pin  [get_pins -quiet $name]
  set net  [expr {$pin eq "" ? [get_nets -quiet -of_objects [get_ports -quiet $name]] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
puts "flat: [llength $loaded] loaded drivers without parasitics, $partial partly annotated, in $annotation"
if {[llength $loaded] > 0} {
  puts "flat: no parasitics at [lrange $loaded 0 4]"
  incr failures
}

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
# The constraints place the port budgets at the mean clock arrival of a built
# tree, so the tree is declared built before they are read.
set clock_tree_built 1
set libraries [lmap library [get_libs *] {get_name $library}]
set modes {}
foreach {mode sdc} $::env(FLAT_MODES) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  define_scene $mode -mode $mode -liberty $libraries
  lappend modes $mode
}

# ----------------------------------------------------------------------------
# slack
# ----------------------------------------------------------------------------
puts [format "flat: corner %s, slack in ns" $corner]
puts [format "%-6s %-16s %9s %9s  %s" mode paths setup hold "worst setup endpoint"]
foreach mode $modes {
  set setup [worst -scenes $mode -path_delay max]
  set hold  [worst -scenes $mode -path_delay min]
  puts [format "%-6s %-16s %s %s  %s" $mode all [shown $setup] [shown $hold] [lindex $setup 1]]
  foreach result [list $setup $hold] {
    if {[lindex $result 0] eq {}} {
      puts "flat: $mode has no timed path"
      incr failures
    } elseif {[lindex $result 0] < 0} {
      incr failures
    }
  }

  foreach instance $instances {
    set registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] $instance/*]
    set inputs    {}
    set outputs   {}
    foreach pin [get_pins $instance/*] {
      if {[get_full_name $pin] eq "$instance/clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set cells [get_cells $registers]
    foreach {group query} [list \
        into   [list -through $inputs] \
        inside [list -from $cells -to $cells] \
        out    [list -through $outputs]] {
      set setup [worst -scenes $mode -path_delay max {*}$query]
      set hold  [worst -scenes $mode -path_delay min {*}$query]
      puts [format "%-6s %-16s %s %s  %s" $mode "$instance $group" [shown $setup] [shown $hold] [lindex $setup 1]]
      if {[lindex $setup 0] eq {} || [lindex $hold 0] eq {}} {
        puts "flat: no path $group $instance in $mode"
        incr failures
      }
    }
  }
  report_checks -scenes $mode -path_delay max -group_path_count 10 -digits 3 > $results/setup.$mode.$corner.rpt
  report_checks -scenes $mode -path_delay min -group_path_count 10 -digits 3 > $results/hold.$mode.$corner.rpt
}

# ----------------------------------------------------------------------------
# clock arrival at the registers of each level
# ----------------------------------------------------------------------------
# One line for each level and clock, for the check of the levels' trees.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set name  [get_full_name $pin]
  set level top
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals "$level [get_name $clock]" [list $early $late]
  }
}
set clock_file [open $results/clocks.$corner.[join $modes _].txt w]
dict for {key values} $arrivals {
  set early [lmap value $values {lindex $value 0}]
  set late  [lmap value $values {lindex $value 1}]
  set mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $clock_file [format "ARRIVAL %s %s %s %d %.4f %.4f %.4f" $corner {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
close $clock_file

if {$failures > 0} {
  fail "$failures items missed at $corner, worst paths in $results"
}
puts "flat: PASS: every mode at $corner meets setup and hold"
