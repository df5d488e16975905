# ============================================================================
# holes.tcl : routed metal holes filled, boxes of even size
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [dbu 0.005]

# Each gap that the deck's hole area rules would flag is filled with a box
# of its net's own metal. The database refuses a special box whose width
# and height are both odd in database units, so an odd side is widened by
# one manufacturing grid step onto the net's own metal round the gap.
proc even_span {low high step} {
  if {($high - $low) % 2 == 1} {
    incr high $step
  }
  list $low $high
}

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
  lassign [even_span [dbu $x1] [dbu $x2] $grid] x1 x2
  lassign [even_span [dbu $y1] [dbu $y2] $grid] y1 y2
  set wires [$net getSWires]
  set wire  [expr {[llength $wires] > 0 ? [lindex $wires 0] : [odb::dbSWire_create $net ROUTED]}]
  odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
  incr filled
}
close $holes
puts "holes: $filled filled"

source flow/common/close.tcl
