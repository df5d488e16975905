# ============================================================================
# load.tcl : libraries, design and parasitics of one stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_index $found]
}

# instances are ordered by the first number in their names (u_bank2, u_part3)
proc compare_index {a b} {
  regexp {(\d+)} [$a getName] -> index_a
  regexp {(\d+)} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}

proc write_stage {name} {
  write_db  $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
