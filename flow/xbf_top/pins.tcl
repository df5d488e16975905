# ============================================================================
# pins.tcl : streams west and outputs east at the band, the rest north
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# band
# ----------------------------------------------------------------------------
# The band runs from the partitions' north edge to the macro row.
set band_bottom [$die yMin]
foreach inst [instances_of $part_master] {
  set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set band_top [$die yMax]
foreach inst [concat [instances_of $bank_master] [instances_of $weight_master]] {
  set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
}
set band_region [format "%.2f-%.2f" [um $band_bottom] [um $band_top]]

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

set west  [port_names $pins_west]
set east  [port_names $pins_east]
set north {}
foreach name [port_names *] {
  if {$name ni $west && $name ni $east} {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $west  -region left:$band_region
set_io_pin_constraint -pin_names $east  -region right:$band_region
set_io_pin_constraint -pin_names $north -region top:*

place_pins \
  -hor_layers             $pin_layer_hor \
  -ver_layers             $pin_layer_ver \
  -min_distance           $pin_spacing_tracks \
  -min_distance_in_tracks

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
# pins and least spacing on each edge
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    dict lappend edges north $x
  } elseif {[$box yMin] <= [$die yMin]} {
    dict lappend edges south $x
  } elseif {[$box xMin] <= [$die xMin]} {
    dict lappend edges west $y
  } else {
    dict lappend edges east $y
  }
}
dict for {edge places} $edges {
  set places  [lsort -integer $places]
  set closest {}
  for {set i 1} {$i < [llength $places]} {incr i} {
    lappend closest [expr {[lindex $places $i] - [lindex $places $i-1]}]
  }
  puts [format "pins: %-5s %4d from %9.2f to %9.2f um, least spacing %.2f um" $edge [llength $places] \
    [um [lindex $places 0]] [um [lindex $places end]] [um [tcl::mathfunc::min {*}$closest]]]
}

source flow/common/close.tcl
