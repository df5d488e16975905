# ============================================================================
# arrival.tcl : clock arrival at registers, partitions and SRAM pins
# ============================================================================

# Late arrival at the slow corner and early arrival at the fast corner, as
# the two-corner session gives them.
proc pin_arrival {pin corner} {
  get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
}

proc register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend found $pin
    }
  }
  return $found
}

proc arrival_stats {pins corner} {
  set values [lmap pin $pins {pin_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc mean_arrival {clock corner} {
  lindex [arrival_stats [register_clock_pins $clock] $corner] 0
}

# ----------------------------------------------------------------------------
# partition insertion delay
# ----------------------------------------------------------------------------
# The partition view gives the earliest and latest arrival at its registers
# behind the clock pin as tables over the pin's slew. Their midpoint stands
# for the mean arrival of the partition's registers.
proc text_between {text start_mark end_mark {from 0}} {
  set start [string first $start_mark $text $from]
  if {$start < 0} {
    return ""
  }
  set start [expr {$start + [string length $start_mark]}]
  string range $text $start [expr {[string first $end_mark $text $start] - 1}]
}

proc liberty_table {text template_name} {
  set head  [text_between $text "lu_table_template($template_name)" ")"]
  set index [string range $head [expr {[string first "index_1(" $head] + 8}] end]
  split [string trim $index {"}] ,
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $xs $i+1] || $i == $last - 1} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs $i+1]
      set y0 [lindex $ys $i]
      set y1 [lindex $ys $i+1]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  lindex $ys 0
}

proc insertion_delay {corner slew} {
  global insertion_tables
  if {![info exists insertion_tables($corner)]} {
    set handle [open [part_view $corner]]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    set pin_text [string range $text $start [string first {pin("} $text [expr {$start + 5}]]]
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind;" $pin_text]
      if {$at < 0} {
        error "the partition view of $corner has no $kind on clk"
      }
      set template [text_between $pin_text "cell_rise(" ")" $at]
      set values   [text_between $pin_text "values(\"" "\"" $at]
      lappend tables [list [liberty_table $text $template] [split $values ,]]
    }
    set insertion_tables($corner) $tables
  }
  set sum 0.0
  foreach table $insertion_tables($corner) {
    set sum [expr {$sum + [interpolate {*}$table $slew]}]
  }
  expr {$sum / 2}
}

proc part_register_arrival {pin corner} {
  set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
  expr {[pin_arrival $pin $corner] + [insertion_delay $corner $slew]}
}

proc pin_location {pin} {
  set block [ord::get_db_block]
  set inst  [$block findInst [get_name [get_cells -of_objects $pin]]]
  set box   [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
proc report_arrivals {title} {
  puts "clock arrivals: $title"
  foreach corner {slow fast} {
    lassign [arrival_stats [register_clock_pins clk] $corner] mean low high
    puts [format "  %-4s clk registers      mean %.3f  %.3f to %.3f" $corner $mean $low $high]
    lassign [arrival_stats [register_clock_pins axi_clk] $corner] axi_mean low high
    puts [format "  %-4s axi_clk registers  mean %.3f  %.3f to %.3f  offset %+.3f" $corner $axi_mean $low $high [expr {$axi_mean - $mean}]]
    foreach pin [get_pins $::part_clock_pins] {
      set at [part_register_arrival $pin $corner]
      puts [format "  %-4s %-22s pin %.3f  registers %.3f  offset %+.3f" $corner [get_full_name $pin] \
        [pin_arrival $pin $corner] $at [expr {$at - $mean}]]
    }
    foreach pin [get_pins {u_bank*.u_ram.u_macro/clk* u_weights.u_ram.u_macro/clk*}] {
      set at [pin_arrival $pin $corner]
      puts [format "  %-4s %-36s %.3f  offset %+.3f" $corner [get_full_name $pin] $at [expr {$at - $mean}]]
    }
  }
}
