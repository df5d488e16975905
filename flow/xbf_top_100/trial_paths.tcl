# ============================================================================
# trial_paths.tcl : worst placed paths of a level, by class
# ============================================================================
source flow/common/open.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# classes
# ----------------------------------------------------------------------------
# The first class whose pattern matches the startpoint or the endpoint
# names the path.
set path_classes {
  reset        {*rst* *reset* *sync*}
  hand-over    {*hand_* *u_regs.cfg_* *u_regs.win_* *queue*}
  SRAM         {*u_ram* *u_macro*}
  AXI          {*axi* *u_regs*}
  broadcast    {*u_broadcast*}
  MAC          {*u_mac*}
  beam         {*u_products* *u_tree* *u_output* *beam_shift*}
  partition    {u_part*}
  port         {vec* wgt_* sum_* beam_* cfg_* dump_*}
}

proc path_class {start end} {
  foreach {name patterns} $::path_classes {
    foreach pattern $patterns {
      if {[string match $pattern $start] || [string match $pattern $end]} {
        return $name
      }
    }
  }
  return other
}

proc pin_name {pin} {
  set name [get_full_name $pin]
  regsub {/(CLK|Q|D|SCD|SCE|RESET_B|SET_B|GATE|DE)$} $name {} name
  return $name
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
set path_count 2000
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
array set worst {}
array set count {}
foreach end $ends {
  set start [pin_name [get_property $end startpoint]]
  set finish [pin_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set class [path_class $start $finish]
  if {![info exists worst($class)]} {
    set worst($class) [list $slack $start $finish]
    set count($class) 0
  }
  incr count($class)
}
foreach class [array names worst] {
  lassign $worst($class) slack start finish
  puts [format "trial: %-8s %-10s %+7.3f %5d  %s -> %s" $design $class $slack $count($class) $start $finish]
}
