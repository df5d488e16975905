# ============================================================================
# worst_paths.tcl : worst setup and hold paths of a routed block
# ============================================================================
set design  $::env(DESIGN)
set results $::env(RESULTS)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set_thread_count 8

source flow/$design/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}

define_corners $corner
read_liberty -corner $corner $::env(LIB_[string toupper $corner])
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $results/final.$corner.spef

# ----------------------------------------------------------------------------
# classes
# ----------------------------------------------------------------------------
# The first pattern that matches the startpoint or the endpoint names the
# class of a path.
set path_classes {
  {reset and scan}      {*rst* *reset* *sync* *scan* *test_mode*}
  {SRAM read or write}  {*u_ram* *u_macro*}
  {AXI}                 {*axi* *u_regs*}
  {partition boundary}  {u_part* vec_* wgt_* sum_* beam_* cfg_* dump_*}
  {slice to bank}       {*u_slice* *u_bank*}
}

proc path_class {start end} {
  foreach {name patterns} $::path_classes {
    foreach pattern $patterns {
      if {[string match $pattern $start] || [string match $pattern $end]} {
        return $name
      }
    }
  }
  return "core logic"
}

proc pin_name {pin} {
  set name [get_full_name $pin]
  regsub {/(CLK|Q|D|SCD|SCE|RESET_B|SET_B|GATE|DE)$} $name {} name
  return $name
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
foreach {check flag} {setup max hold min} {
  set ends [find_timing_paths -path_delay $flag -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set start     [pin_name $start_pin]
    set finish    [pin_name $end_pin]
    puts [format "path: %-8s %-5s %-13s %-5s %+7.3f  %-22s %s -> %s" $design $mode $corner $check \
      [get_property $end slack] [path_class $start $finish] $start $finish]
  }
}
