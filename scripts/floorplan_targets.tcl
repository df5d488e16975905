# ============================================================================
# floorplan_targets.tcl : partition utilization and channels between them
# ============================================================================
set failures 0

proc fail {text} {
  puts "floorplan: FAIL: $text"
  exit 1
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach path [concat $::env(FLOORPLAN_LEFS) $::env(FLOORPLAN_DEF)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(FLOORPLAN_DEF)"
}

# ----------------------------------------------------------------------------
# partition utilization
# ----------------------------------------------------------------------------
# Standard cells over the core, taps included; fill and decap cells are no
# part of the design.
if {$::env(FLOORPLAN_TARGET) eq "utilization"} {
  set core  [$block getCoreArea]
  set cells 0.0
  set taps  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER" || [string match {*__decap_*} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cells [expr {$cells + $area}]
    if {$type eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    fail "the design has no core rows"
  }
  set used  [expr {100.0 * $cells / $core_area}]
  set limit $::env(FLOORPLAN_UTILIZATION_PCT)
  puts [format "floorplan: %s core %.1f x %.1f um, cells %.0f um2 (taps %.0f), %.1f%% used, limit %s%%" \
    [$block getName] [um [$core dx]] [um [$core dy]] [expr {$cells / pow([$block getDbUnitsPerMicron], 2)}] \
    [expr {$taps / pow([$block getDbUnitsPerMicron], 2)}] $used $limit]
  if {$used > $limit} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# channels between the partitions
# ----------------------------------------------------------------------------
if {$::env(FLOORPLAN_TARGET) eq "channels"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_PARTITION)} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  if {[llength $partitions] != $::env(FLOORPLAN_PARTITIONS)} {
    fail "[llength $partitions] instances of $::env(FLOORPLAN_PARTITION), $::env(FLOORPLAN_PARTITIONS) expected"
  }

  set limit $::env(FLOORPLAN_CHANNEL_UM)
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set left   [[lindex $partitions $index-1] getBBox]
    set right  [[lindex $partitions $index] getBBox]
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top    [expr {min([$left yMax], [$right yMax])}]
    set width  [um [expr {[$right xMin] - [$left xMax]}]]
    set names  "[[lindex $partitions $index-1] getName] and [[lindex $partitions $index] getName]"

    # cells whose outline enters the channel
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$left xMax] && [$box xMin] < [$right xMin] && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend inside [$inst getName]
      }
    }
    set verdict [expr {$width > 0 && $width <= $limit && $top > $bottom && [llength $inside] == 0 ? "pass" : "FAIL"}]
    puts [format "floorplan: channel between %s %.2f um wide, limit %s um, %d cells in it %s  %s" \
      $names $width $limit [llength $inside] [lrange $inside 0 2] $verdict]
    if {$verdict ne "pass"} {
      incr failures
    }
  }
}

if {$failures > 0} {
  fail "[$block getName] misses $failures of its $::env(FLOORPLAN_TARGET) targets"
}
puts "floorplan: PASS: [$block getName] meets its $::env(FLOORPLAN_TARGET) targets"
