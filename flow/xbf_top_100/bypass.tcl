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

set held 0
foreach inst [$block getInsts] {
  if {![string match *__mux2* [[$inst getMaster] getName]]} {
    continue
  }
  set select [$inst findITerm S]
  if {$select ne "NULL" && [from_port [$select getNet] test_mode]} {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "bypass: $held muxes selected by test_mode held"
if {$held == 0} {
  error "no mux is selected by test_mode"
}

source flow/common/close.tcl
