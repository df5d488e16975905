# ============================================================================
# route.tcl : routing settings of the speed grade's top
# ============================================================================

# ----------------------------------------------------------------------------
# extraction
# ----------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance, so extraction left
# every via out of the wires' resistance. The kit's contact resistances, in
# ohms per cut, are set on the cut layers before each extraction.
set cut_resistances {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}

set tech [ord::get_db_tech]
if {$tech ne "NULL"} {
  foreach {layer ohms} $cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# ----------------------------------------------------------------------------
# repair after routing
# ----------------------------------------------------------------------------
# Sign-off's extraction reads slews at the slow corner up to 15% above the
# flow's on pins of 0.35 ns or more (run 027), so the routed repair holds
# every pin to 0.425 ns, under 0.5 ns / 1.15.
set post_route_slew_limit  0.425
set clock_slew_margin      0.07

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
# Sign-off's check reads the ratios of standard-cell pins as the flow does,
# but some partition and SRAM inputs up to 0.10 of the limit higher (run
# 027). Macro inputs over 85% of their limit are repaired as well. Repair
# adds diodes alone, so that no repeater loads a long net at its far end,
# and on the routed wires bridges to an upper layer where a diode found no
# room beside a partition pin.
set antenna_check_share     0.85
set antenna_repair_options  {-diode_only}
set antenna_round_options   {{-diode_only} {-jumper_only}}

# Macro input pins whose partial antenna ratio exceeds the share of the
# required ratio, from the checker's full report.
proc antenna_pins_over {share} {
  set macros [list $::part_master $::bank_master $::weight_master]
  set report $::results/$::stage.antenna_share.rpt
  check_antennas -verbose -report_file $report
  set file [open $report]
  set count 0
  set on_macro 0
  set ratio ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+\S+ \((\S+)\)} $line -> master]} {
      set on_macro [expr {$master in $macros}]
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    } elseif {$on_macro && $ratio ne "" &&
        [regexp {Required ratio:\s+([0-9.]+) \((Gate|Side) area\)} $line -> required] &&
        $required > 0 && $ratio > $share * $required} {
      incr count
    }
    set ratio ""
  }
  close $file
  file delete $report
  return $count
}
