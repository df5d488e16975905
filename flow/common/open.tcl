# ============================================================================
# open.tcl : views, design and constraints at the start of a stage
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

# Timing views of a block are written with one corner loaded, so that no
# corner's delays leak into another's view.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(LIB_[string toupper $corner])
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $design
} else {
  read_db $::env(STAGE_INPUT)
}

# Settings that steer the repairs are held in the session, so each stage
# gives them again.
if {[llength $opt_config]} {
  set_opt_config {*}$opt_config
}

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------
# Stages after the clock tree read the constraints with the tree built, so
# that port budgets count from the mean arrival at the registers.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer

# The flow leaves the test inputs free, so that shift paths get hold repair
# beside the functional ones. Each sign-off mode holds them by case analysis,
# as do reports of a mode.
if {![info exists mode_as_written]} {
  unset_case_analysis [get_ports $test_inputs]
}
