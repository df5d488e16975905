# ============================================================================
# holes.tcl : routed metal holes filled with their own net's metal
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The router can close a net's wire and a via pad round a gap smaller than
# the deck's hole area. Each such gap is filled with a box of that net's own
# metal, which changes no connection.
set filled 0
set holes  [open $::env(HOLES)]
foreach line [split [read $holes] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  set net   [$block findNet $name]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "holes: no net $name or layer $layer_name"
  }
  set wires [$net getSWires]
  set wire  [expr {[llength $wires] > 0 ? [lindex $wires 0] : [odb::dbSWire_create $net ROUTED]}]
  odb::dbSBox_create $wire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] NONE
  incr filled
}
close $holes
puts "holes: $filled filled"

source flow/common/close.tcl
