# ============================================================================
# check_part_layout.tcl : placed partition against floorplan and scan targets
# ============================================================================
# Reads the kit's LEF and a placed DEF, with the block's flow settings, and
# exits 1 on the first report of any failed target.
source $::env(CHECK_SETUP)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(CHECK_DEF)

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# settings
# ----------------------------------------------------------------------------
check {$utilization <= 0.50} "flow aims at $utilization of the core, at most 0.50"
check {$routing_layers eq "met1-met4"} "flow routes on $routing_layers, met1-met4 asked"
check {$scan_chains == 4} "flow stitches $scan_chains chains, 4 asked"

# ----------------------------------------------------------------------------
# outline and utilization
# ----------------------------------------------------------------------------
check {[$die dx] == [$die dy]} "die is [um [$die dx]] x [um [$die dy]] um, square"

set cell_area 0.0
set unplaced  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used      [expr {100.0 * $cell_area / $core_area}]
check {$used <= 50.0} [format "cells and taps fill %.1f%% of the core, at most 50%%" $used]
check {$unplaced == 0} "$unplaced instances unplaced"

# ----------------------------------------------------------------------------
# pins and layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer met4] getRoutingLevel]
set off_north {}
set too_high  {}
set pin_x     {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$box yMax] != [$die yMax]} {
        lappend off_north [$bterm getName]
      }
      lappend pin_x [list [expr {([$box xMin] + [$box xMax]) / 2}] [$layer getPitch]]
    }
  }
}
check {[llength $off_north] == 0} "signal pins off the north edge: [llength $off_north] [lrange $off_north 0 4]"
check {[llength $too_high] == 0} "pins above met4: [llength $too_high] [lrange $too_high 0 4]"

set pin_x   [lsort -integer -index 0 $pin_x]
set crowded 0
for {set index 1} {$index < [llength $pin_x]} {incr index} {
  lassign [lindex $pin_x $index-1] left pitch
  lassign [lindex $pin_x $index] right
  if {$right - $left < 2 * $pitch} {
    incr crowded
  }
}
check {$crowded == 0} "$crowded pin pairs closer than two tracks"

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "$high_wires supply shapes above met4"

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

# Loads of a net, through the buffers and inverters that repair put in, with
# their polarity: pins as {iterm parity}, ports as {bterm parity}.
proc loads_through_buffers {net} {
  set found   {}
  set parity  [dict create $net 0]
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm [dict get $parity $net]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv|clkinvlp)_[0-9]+$} $master -> kind]} {
        lappend found [list $iterm [dict get $parity $net]]
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $parity $next]} {
          dict set parity $next [expr {[dict get $parity $net] ^ [string match *inv $kind]}]
          lappend pending $next
        }
      }
    }
  }
  return $found
}

set enable_pins {}
foreach load [loads_through_buffers [$block findNet $scan_enable]] {
  lassign $load iterm parity
  if {$parity == 0} {
    dict set enable_pins $iterm 1
  }
}

set loose 0
foreach inst [$block getInsts] {
  set test [$inst findITerm SCE]
  if {$test ne "NULL" && ![dict exists $enable_pins $test]} {
    incr loose
  }
}
check {$loose == 0} "$loose scan flip-flops and clock gates with SCE off $scan_enable"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net    [$block findNet "$scan_input\[$chain\]"]
  set length 0
  set tail   ""
  set ended  0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next NULL
    foreach load [loads_through_buffers $net] {
      lassign $load term parity
      if {$parity != 0} {
        continue
      }
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] eq "$scan_output\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$term getMTerm] getName] eq "SCD"} {
        set next [$term getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    dict incr scan_flops [$next getName]
    incr length
    set tail [$next getName]
    set net  [[$next findITerm Q] getNet]
  }
  set excluded 0
  foreach pattern $scan_tail_exclude {
    if {[string match $pattern $tail]} {
      set excluded 1
    }
  }
  check {$length > 0 && $ended} "chain $chain from $scan_input\[$chain\] to $scan_output\[$chain\] through $length flip-flops"
  check {!$excluded} "chain $chain ends on $tail, no synchronizer's first stage"
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
set twice     [llength [lsearch -all -regexp [dict values $scan_flops] {^[2-9]}]]
check {$unchained == 0 && $twice == 0} "$unchained scan flip-flops on no chain, $twice on more than one"

# ----------------------------------------------------------------------------
# spare cells
# ----------------------------------------------------------------------------
set spare_gates 0
set spare_flops 0
set untied      0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    incr spare_flops
  } else {
    incr spare_gates
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] eq "NULL"} {
      incr untied
    }
  }
}
check {$spare_gates >= 20 && $spare_flops >= 8} "$spare_gates spare gates and $spare_flops spare flip-flops"
check {$untied == 0} "$untied spare inputs open"

if {$failures > 0} {
  puts "check_part_layout: $failures failed"
  exit 1
}
puts "check_part_layout: all passed"
