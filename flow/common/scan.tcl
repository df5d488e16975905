# ============================================================================
# scan.tcl : scan flip-flop replacement and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# replacement
# ----------------------------------------------------------------------------
# The kit's muxed scan flip-flop of each plain one carries an s in front of
# the name and the same other pins.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $name -> kit cell]} {
    return NULL
  }
  return [[ord::get_db] findMaster $kit\s$cell]
}

# Each plain flip-flop is rebuilt as its scan twin under the same name, so
# that the registers keep the names of synthesis.
proc replace_scan_flops {enable} {
  set block  [ord::get_db_block]
  set enable [$block findNet $enable]
  set count  0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    $inst rename "$name.plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $enable
    incr count
  }
  return $count
}

# Clock gates that synthesis inferred have their test enable tied low. They
# take scan_en instead, so that shift clocks every register.
proc open_clock_gates_in_shift {enable tie_cells} {
  set block  [ord::get_db_block]
  set enable [$block findNet $enable]
  set count  0
  foreach inst [$block getInsts] {
    set test [$inst findITerm SCE]
    if {$test eq "NULL" || [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      continue
    }
    set net [$test getNet]
    if {$net eq "NULL" || $net eq $enable} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
      $test connect $enable
      incr count
    }
  }
  remove_idle_ties $tie_cells
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc remove_idle_ties {tie_cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# ----------------------------------------------------------------------------
# stitching
# ----------------------------------------------------------------------------
proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan flip-flops are shared out into chains by x, and each chain runs
# down and up columns of its strip, so that it starts and ends at the north
# edge beside the scan pins.
proc stitch_scan_chains {count input output tail_exclude columns} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lassign [instance_center $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set size  [llength $strip]

    # columns of the strip, down then up
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set cells [lrange $strip [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach cell [lsort -integer $direction -index 1 $cells] {
        lappend order [lindex $cell 2]
      }
    }

    # A chain must not end on the first stage of a synchronizer.
    set last [llength $order]
    while {$last > 0 && [excluded_tail [lindex $order $last-1] $tail_exclude]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan chain $chain has no flip-flop that may end it"
    }
    set tail  [lindex $order $last-1]
    set order [concat [lreplace $order $last-1 $last-1] [list $tail]]

    # links
    set previous [$block findNet "$input\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [flop_output $inst]
    }
    drive_scan_output $tail "$output\[$chain\]" $chain
    lappend chains [llength $order]
  }
  return $chains
}

proc excluded_tail {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc flop_output {inst} {
  set q   [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $q connect $net
  }
  return $net
}

# The scan output port loses the constant of synthesis and is driven from
# the chain's last flip-flop through a buffer of its own beside it.
proc drive_scan_output {tail port chain} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [flop_output $tail]
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
}
