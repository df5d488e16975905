# ============================================================================
# checks.tcl : constraint, supply and macro checks on a placed stage
# ============================================================================
set mode_as_written 1
source flow/common/open.tcl

set grid_check_options $::env(GRID_CHECK_OPTIONS)

set block    [ord::get_db_block]
set failures 0

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, inputs without delay, loops.
with_output_to_variable setup_text {
  check_setup -verbose
}
if {[string trim $setup_text] ne ""} {
  fail "constraints leave parts of the design untimed\n$setup_text"
}

# ----------------------------------------------------------------------------
# supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_pins] <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not connected"
}

# Before legal placement only the grid's own shapes are joined up.
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net {*}$grid_check_options} message]} {
    fail "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

if {$failures > 0} {
  puts "checks: $failures failed"
  exit 1
}
puts "checks: all passed"
