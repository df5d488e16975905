# ============================================================================
# open.tcl : top stage start with each corner's partition view
# ============================================================================
set design  $::env(DESIGN)
set stage   $::env(STAGE)
set results $::env(RESULTS)
set_thread_count 8

source flow/$design/setup.tcl

# ----------------------------------------------------------------------------
# views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}

# The partition's view of one corner holds that corner's clock-to-output and
# internal clock latency, so each corner reads its own. The slow view alone
# would hide hold misses at the fast corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(LIB_[string toupper $corner])
  foreach lib [concat $sram_libs [part_view $corner]] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# design and constraints
# ----------------------------------------------------------------------------
read_db $::env(STAGE_INPUT)

# Settings that steer the repairs are held in the session, so each stage
# gives them again.
if {[llength $opt_config]} {
  set_opt_config {*}$opt_config
}

set ::clock_tree_built [expr {$stage ni {7_clock}}]
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer

# The flow leaves the test inputs free, so that shift paths get hold repair
# beside the functional ones. Reports of a mode hold them.
if {![info exists mode_as_written]} {
  unset_case_analysis [get_ports $test_inputs]
}
