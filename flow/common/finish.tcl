# ============================================================================
# finish.tcl : final database, checks and parasitics per corner
# ============================================================================
set ::clock_tree_built 1
set mode_as_written 1
source flow/common/open.tcl
source flow/$design/route.tcl

set block  [ord::get_db_block]
set report $results/$stage.checks.rpt
set checks [open $report w]

proc note {status text} {
  puts $::checks "$status: $text"
  puts "final: $status: $text"
}

# The router's patches are dropped by extraction, so the database, DEF and
# netlist are written first.
source flow/common/close.tcl

# ----------------------------------------------------------------------------
# placement and supplies
# ----------------------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
note [expr {$unplaced == 0 ? "PASS" : "FAIL"}] "$unplaced instances unplaced"

if {[catch {check_placement -verbose} message]} {
  note FAIL "placement: $message"
} else {
  note PASS "placement is legal"
}

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
note [expr {$open_pins == 0 ? "PASS" : "FAIL"}] "$open_pins supply pins unconnected"

foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    note FAIL "grid of $net: $message"
  } else {
    note PASS "grid of $net is in one piece"
  }
}

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
note [expr {$antennas == 0 ? "PASS" : "FAIL"}] "$antennas nets break the antenna rules"

drt::check_drc -output_file $results/$stage.drc.rpt
set markers 0
set drc_file [open $results/$stage.drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match -nocase "*violation type*" $line]} {
    incr markers
  }
}
close $drc_file
note [expr {$markers == 0 ? "PASS" : "FAIL"}] "$markers routing rule markers"

# ----------------------------------------------------------------------------
# parasitics, one set of rules per corner
# ----------------------------------------------------------------------------
foreach {corner rules} $extraction_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules_dir/$rules
  write_spef $results/$stage.$corner.spef
}

close $checks
