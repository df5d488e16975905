# ============================================================================
# pins.tcl : revision pins copied from the 1.1 ECO top
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# pin shapes of the 1.1 top
# ----------------------------------------------------------------------------
# The pin placer orders pins by their connections, which the revised netlist
# changes, so every signal pin is taken from the routed 1.1 ECO top instead,
# shape, layer and place alike. Supply pins come from the grid stage.
set source [open $::env(PIN_SOURCE_DEF)]
set text   [read $source]
close $source

if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
  error "pins: no PINS section in $::env(PIN_SOURCE_DEF)"
}

set copied 0
foreach entry [lrange [split [string map {"\n    - " "\u0001"} "\n$section"] "\u0001"] 1 end] {
  if {![regexp {^(\S+) \+ NET (\S+)} $entry -> name net_name]} {
    error "pins: unread entry: [string range $entry 0 80]"
  }
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  if {![regexp $pattern $entry -> layer_name x0 y0 x1 y1 x y]} {
    error "pins: $name has no single placed shape in orientation N"
  }
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    error "pins: no port $name in the revision"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x0}] [expr {$y + $y0}] \
    [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus PLACED
  incr copied
}

# every signal port must have been given its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] ports without a pin, such as [lindex $missing 0]"
}
puts "pins: $copied signal pins copied from $::env(PIN_SOURCE_DEF)"

source flow/common/close.tcl
