# ============================================================================
# synth.tcl : gatesyn script, one level to sky130hd cells
# ============================================================================
set_thread_count 8

# ----------------------------------------------------------------------------
# views
# ----------------------------------------------------------------------------
# Flip-flops without a scan twin, latches, scan cells and the kit's special
# cells stay out, so that every register can take a scan flip-flop in layout.
set dont_use {
  *probe* *lpflow* *clkdlybuf* *dlygate* *dlymetal*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfbbn_*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebuf*
}
read_liberty -dont_use $dont_use {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
# Modules below the top come from their own files in the RTL folder. A
# hardened block stays an instance, built by its own flow.
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $env(SYNTH_TOP) -library_dir $env(SYNTH_LIBRARY) {*}$blackboxes {*}$env(SYNTH_RTL)

# Registers keep their names, polarity and count, so that the equivalence
# check and sign-off's register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

# Enables of wide registers get test-enabled clock gates; the flow ties
# their test pins to scan_en. SYNTH_GATE_EXCEPT names registers that keep
# their enable multiplexers.
set gate_options {}
if {[info exists env(SYNTH_GATE_EXCEPT)] && [llength $env(SYNTH_GATE_EXCEPT)]} {
  set gate_options [list -except $env(SYNTH_GATE_EXCEPT)]
}
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8 {*}$gate_options

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $env(SYNTH_HINTS)/stages
write_hints $env(SYNTH_HINTS)

report_results
report_cell_usage -flat > $env(SYNTH_NETLIST).cells
write_netlist -flat $env(SYNTH_NETLIST)
