# ============================================================================
# scan_domains.tcl : top scan chains ordered by clock, with lockup latches
# ============================================================================

# ----------------------------------------------------------------------------
# clock of a flip-flop
# ----------------------------------------------------------------------------
# The clock net is followed back through clock gates, buffers and inverters
# to the port that drives it.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input  [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port reaches [$inst getName]"
}

# ----------------------------------------------------------------------------
# ordering
# ----------------------------------------------------------------------------
# Cells given as {x y inst} run down and up the given number of columns.
proc column_order {cells columns} {
  set cells [lsort -integer -index 0 $cells]
  set size  [llength $cells]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part      [lrange $cells [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach cell [lsort -integer $direction -index 1 $part] {
      lappend order [lindex $cell 2]
    }
  }
  return $order
}

# The main clock's flip-flops are shared out into strips by x. The others
# form one segment, in columns of their own, at the end of the chain whose
# strip is nearest them, and that chain takes fewer main flip-flops, so that
# the chains stay balanced and change domain as rarely as possible.
proc stitch_scan_chains_by_clock {count input output tail_exclude columns main_clock latch_master} {
  set block [ord::get_db_block]

  set main   {}
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
      continue
    }
    lassign [instance_center $inst] x y
    if {[clock_port_of $inst] eq $main_clock} {
      lappend main [list $x $y $inst]
    } else {
      lappend others [list $x $y $inst]
    }
  }
  foreach cell [concat $main $others] {
    if {[first_stage [lindex $cell 2] $tail_exclude]} {
      puts "scan: synchronizer first stage [[lindex $cell 2] getName]"
    }
  }
  set main  [lsort -integer -index 0 $main]
  set total [expr {[llength $main] + [llength $others]}]

  # chain that ends with the other clocks
  set host -1
  if {[llength $others] > 0} {
    set sum 0
    foreach cell $others {
      incr sum [lindex $cell 0]
    }
    set others_x [expr {$sum / [llength $others]}]
    set best     ""
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [lindex $main [expr {$chain * [llength $main] / $count}] 0]
      set last  [lindex $main [expr {($chain + 1) * [llength $main] / $count - 1}] 0]
      set gap   [expr {$others_x < $first ? $first - $others_x : ($others_x > $last ? $others_x - $last : 0)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set host $chain
      }
    }
  }

  set lengths {}
  set changes 0
  set start   0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
    set share  [expr {$chain == $host ? $length - [llength $others] : $length}]
    set order  [segment_tail [column_order [lrange $main $start [expr {$start + $share - 1}]] $columns] $tail_exclude]
    incr start $share
    if {$chain == $host} {
      set order [concat $order [segment_tail [column_order $others $columns] $tail_exclude]]
    }
    set tail [lindex $order end]

    # links, with a lockup latch where the clock changes
    set previous [$block findNet "$input\[$chain\]"]
    set launch   ""
    foreach inst $order {
      if {$launch ne "" && [clock_port_of $inst] ne [clock_port_of $launch]} {
        if {[first_stage $launch $tail_exclude]} {
          error "scan: chain $chain launches into a lockup latch from [$launch getName]"
        }
        set previous [insert_lockup_latch $launch $previous $latch_master $chain $changes]
        incr changes
      }
      [$inst findITerm SCD] connect $previous
      set previous [flop_output $inst]
      set launch   $inst
    }
    drive_scan_output $tail "$output\[$chain\]" $chain
    lappend lengths [llength $order]
  }
  return [list $lengths $changes]
}

# Neither a chain nor a segment before a lockup latch may end on the first
# stage of a synchronizer, whose only load must be its second stage. Names
# are compared without the escapes of the database.
proc segment_tail {order patterns} {
  set last [llength $order]
  while {$last > 0 && [first_stage [lindex $order $last-1] $patterns]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan: a segment of [llength $order] flip-flops has none that may end it"
  }
  set tail [lindex $order $last-1]
  concat [lreplace $order $last-1 $last-1] [list $tail]
}

proc first_stage {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The latch takes the launching flip-flop's clock on its active-low enable,
# so that it opens while that clock is low and holds across its rising edge.
proc insert_lockup_latch {launch data latch_master chain index} {
  set block  [ord::get_db_block]
  set latch  [odb::dbInst_create $block [[ord::get_db] findMaster $latch_master] "scan_lockup_${chain}_$index"]
  set output [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $output
}
