# ============================================================================
# bypass.tcl : test bypass muxes held through repair
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# muxes selected by test_mode
# ----------------------------------------------------------------------------
# Placement repair may rebuild a mux and its neighbours into other gates.
# Where a reset bypass became an and-or of test_mode, rst_n and the stage,
# rst_n still reached the partition's reset pin in the functional mode,
# where only the case analysis on test_mode had cut it. Every mux whose
# select comes from test_mode through buffers or inverters keeps its cell.
proc from_port {net port_name} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set held {}
foreach inst [$block getInsts] {
  if {![string match *__mux2* [[$inst getMaster] getName]]} {
    continue
  }
  set select [$inst findITerm S]
  if {$select ne "NULL" && [from_port [$select getNet] test_mode]} {
    lappend held $inst
  }
}
if {[llength $held] == 0} {
  error "no mux is selected by test_mode"
}

# ----------------------------------------------------------------------------
# port buffers
# ----------------------------------------------------------------------------
# Port buffering leaves out a port with a held cell among its loads, so a
# reset port that feeds a bypass directly gets its buffer here.
set port_nets {}
foreach inst $held {
  foreach pin {A0 A1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net getName] ni $port_nets} {
      lappend port_nets [$net getName]
    }
  }
}
foreach net_name $port_nets {
  insert_buffer -net [get_nets $net_name] -buffer_cell $port_buffer -buffer_name bypass_input
}

foreach inst $held {
  set_dont_touch [get_cells [$inst getName]]
}
puts "bypass: [llength $held] muxes selected by test_mode held, [llength $port_nets] ports buffered ahead of them"

source flow/common/close.tcl
