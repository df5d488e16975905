# ============================================================================
# scan_report.tcl : clock domains and lockup latches of the top's chains
# ============================================================================
set design  xbf_top
set results $::env(RESULTS)
set corner  $::env(CORNER)
set report  $::env(REPORT)
set_thread_count 4

source flow/$design/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}

define_corners $corner
read_liberty -corner $corner $::env(LIB_[string toupper $corner])
foreach lib [concat $sram_libs [part_view $corner]] {
  read_liberty -corner $corner $lib
}

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc
read_spef $results/final.$corner.spef

set block  [ord::get_db_block]
set output [open $report w]

proc say {line} {
  puts $line
  puts $::output $line
}

proc fail {message} {
  puts stderr "scan_report: FAIL $message"
  close $::output
  file delete $::report
  exit 1
}

# ----------------------------------------------------------------------------
# cells
# ----------------------------------------------------------------------------
set lockup_pattern {sky130_fd_sc_hd__dlxtn_*}
set clock_gate_pattern {sky130_fd_sc_hd__sdlclkp_*}

# kind of a master cell
proc cell_kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set kind other
  if {[string match $::lockup_pattern $name]} {
    set kind lockup
  } elseif {[string match $::clock_gate_pattern $name]} {
    set kind gate
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    set kind flop
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]} {
      set kind buffer
    } elseif {[llength $cell] > 0 && [get_property [lindex $cell 0] is_inverter]} {
      set kind inverter
    }
  }
  set ::kinds($name) $kind
  return $kind
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# names without netlist escapes
proc display_name {object} {
  string map {\\ ""} [$object getName]
}

proc pin_name {iterm} {
  return "[display_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# clock domains
# ----------------------------------------------------------------------------
# A flop's or latch's domain is the clock port that its clock pin traces
# back to through buffers, inverters and clock gates. An odd count of
# inverters marks the domain as inverted.
proc clock_domain {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[display_name $inst] has no clock net"
  }
  set inversions 0
  set visited {}
  while {1} {
    if {[dict exists $visited [$net getName]]} {
      fail "clock of [display_name $inst] loops at net [display_name $net]"
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
        if {$inversions % 2} {
          append domain "~"
        }
        return $domain
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "clock of [display_name $inst] has no driver on net [display_name $net]"
    }
    set cell [$driver getInst]
    switch [cell_kind [$cell getMaster]] {
      buffer   { set from [input_pin $cell] }
      inverter { set from [input_pin $cell]; incr inversions }
      gate     { set from [$cell findITerm CLK] }
      default  { fail "clock of [display_name $inst] stops at [pin_name $driver] ([display_name [$cell getMaster]])" }
    }
    set net [$from getNet]
    if {$net eq "NULL"} {
      fail "clock of [display_name $inst] is open at [pin_name $from]"
    }
  }
}

# clocks the timer sees at CLK
proc timer_domain {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  return [join $clocks ","]
}

# ----------------------------------------------------------------------------
# chain walk
# ----------------------------------------------------------------------------
# The scan inputs reached from a net through buffers, inverters and lockup
# latches: SCD pins of scan flops and scan output ports, each with the
# latches on its way. A flop's output may also reach functional ports, which
# are no part of the chain.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net {}]]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net latches
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_output\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch [cell_kind [$cell getMaster]] {
        flop {
          if {$pin eq "SCD"} {
            lappend found [list flop $cell $latches]
          }
          continue
        }
        lockup {
          if {$pin ne "D"} {
            continue
          }
          set next [[$cell findITerm Q] getNet]
          set path [concat $latches [list $cell]]
        }
        buffer - inverter {
          set next NULL
          foreach other [$cell getITerms] {
            if {[$other isOutputSignal]} {
              set next [$other getNet]
            }
          }
          set path $latches
        }
        default {
          continue
        }
      }
      if {$next ne "NULL"} {
        lappend queue [list $next $path]
      }
    }
  }
  return $found
}

proc walk_chain {chain} {
  set start "$::scan_input\[$chain\]"
  set end   "$::scan_output\[$chain\]"
  set port  [$::block findBTerm $start]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: port $start is missing or open"
  }
  set net   [$port getNet]
  set from  $start
  set links {}
  set seen  {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $chain: no scan flop or output after $from (net [display_name $net])"
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lassign $load type target
        lappend names [expr {$type eq "port" ? $target : [display_name $target]}]
      }
      fail "chain $chain: $from drives [llength $loads] scan inputs: [join [lrange $names 0 4] {, }]"
    }
    lassign [lindex $loads 0] type target latches
    if {$type eq "port"} {
      if {$target ne $end} {
        fail "chain $chain: from $start ends at $target after $from, not at $end"
      }
      return [list $links $latches]
    }
    if {[dict exists $seen [$target getName]]} {
      fail "chain $chain: [display_name $target] is reached twice"
    }
    dict set seen [$target getName] 1
    lappend links [list $target $latches]
    set net  [[$target findITerm Q] getNet]
    set from [display_name $target]
    if {$net eq "NULL"} {
      fail "chain $chain: $from has an open Q"
    }
  }
}

# worst slack at a pin or port
proc slack_at {pin check} {
  set ends [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

proc scan_slacks {pin} {
  list [slack_at $pin min] [slack_at $pin max]
}

proc latch_names {latches} {
  if {[llength $latches] == 0} {
    return -
  }
  join [lmap latch $latches {format "%s (%s)" [display_name $latch] [clock_domain $latch GATE_N]}] ,
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
say "scan chains of $design, shift mode, $corner corner"
say "database [file normalize $::env(STAGE_INPUT)]"
say ""

set total_changes 0
set total_latches 0
set total_flops   0
set worst_hold    ""
set worst_where   ""
set disagreements {}
set row_format    "  %8s  %-16s %-44s %-28s %-44s %8s %8s"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [walk_chain $chain] links tail_latches
  if {[llength $links] == 0} {
    fail "chain $chain: $scan_input\[$chain\] reaches $scan_output\[$chain\] through no flop"
  }

  set domains {}
  set counts  [dict create]
  foreach link $links {
    set inst   [lindex $link 0]
    set domain [clock_domain $inst CLK]
    set timer  [timer_domain $inst]
    if {[string trimright $domain "~"] ne $timer} {
      lappend disagreements "[display_name $inst] traced $domain, timer '$timer'"
    }
    lappend domains $domain
    dict incr counts $domain
  }

  set first [lindex $links 0 0]
  set last  [lindex $links end 0]

  # chain start, timed against the scan input's clock
  lassign [scan_slacks [sta::db_to_sta_pin [$first findITerm SCD]]] hold setup
  set rows [list [format $row_format in "port -> [lindex $domains 0]" "$scan_input\[$chain\]" - \
    [display_name $first] $hold $setup]]

  set changes 0
  set latches [llength $tail_latches]
  for {set index 0} {$index < [llength $links]} {incr index} {
    lassign [lindex $links $index] capture link_latches
    incr latches [llength $link_latches]
    if {$index == 0 || [lindex $domains $index] eq [lindex $domains $index-1]} {
      continue
    }
    incr changes
    set launch [lindex $links $index-1 0]
    lassign [scan_slacks [sta::db_to_sta_pin [$capture findITerm SCD]]] hold setup
    lappend rows [format $row_format [expr {$index + 1}] "[lindex $domains $index-1] -> [lindex $domains $index]" \
      [display_name $launch] [latch_names $link_latches] [display_name $capture] $hold $setup]
    if {$hold ne "none" && ($worst_hold eq "" || $hold < $worst_hold)} {
      set worst_hold  $hold
      set worst_where "chain $chain position [expr {$index + 1}]"
    }
  }

  # chain end, timed against the scan output's clock
  lassign [scan_slacks [get_ports [list "$scan_output\[$chain\]"]]] hold setup
  lappend rows [format $row_format out "[lindex $domains end] -> port" [display_name $last] \
    [latch_names $tail_latches] "$scan_output\[$chain\]" $hold $setup]

  say "chain $chain   $scan_input\[$chain\] -> $scan_output\[$chain\]"
  say [format "  %-20s %6d" flops [llength $links]]
  foreach domain [lsort [dict keys $counts]] {
    say [format "  %-20s %6d" "flops on $domain" [dict get $counts $domain]]
  }
  say [format "  %-20s %6d" "domain changes" $changes]
  say [format "  %-20s %6d" "lockup latches" $latches]
  say [format $row_format position crossing launch latch capture "hold ns" "setup ns"]
  foreach row $rows {
    say $row
  }
  say ""

  incr total_changes $changes
  incr total_latches $latches
  incr total_flops   [llength $links]
}

# A flop whose traced port differs from the timer's clock leaves its
# crossings in doubt, so the report is withdrawn.
if {[llength $disagreements] > 0} {
  fail "[llength $disagreements] clock pins disagree with the timer: [join [lrange $disagreements 0 4] {; }]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "flop"} {
    incr scan_flops
  }
}

if {$worst_hold eq ""} {
  set worst_text "none"
} else {
  set worst_text "$worst_hold ns ($worst_where)"
}
say [format "scan_report: %s %s, chains %d, flops %d of %d, domain changes %d, latches %d, worst crossing hold %s" \
  $design $corner $scan_chains $total_flops $scan_flops $total_changes $total_latches $worst_text]
close $output
