# ============================================================================
# final_checks.tcl : placement, supply, antenna and routing checks of a DEF
# ============================================================================
source $::env(CHECK_SETUP)
set_thread_count 8

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block    [ord::get_db_block]
set results  $::env(CHECK_RESULTS)
set failures 0

proc note {passed text} {
  if {$passed} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
note [expr {$unplaced == 0}] "$unplaced instances unplaced"

set legal [expr {![catch {check_placement -verbose} message]}]
note $legal "placement is legal"

# ----------------------------------------------------------------------------
# supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
note [expr {$open_pins == 0}] "$open_pins supply pins unconnected"

foreach net [list $power_net $ground_net] {
  set whole [expr {![catch {check_power_grid -net $net} message]}]
  note $whole "grid of $net is in one piece"
}

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $results/final.antenna.rpt]
note [expr {$antennas == 0}] "$antennas nets break the antenna rules"

drt::check_drc -output_file $results/final.drc.rpt
set markers 0
set report [open $results/final.drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match -nocase "*violation type*" $line]} {
    incr markers
  }
}
close $report
note [expr {$markers == 0}] "$markers routing rule markers"

if {$failures > 0} {
  puts "final checks: $failures failed"
  exit 1
}
puts "final checks: all passed"
