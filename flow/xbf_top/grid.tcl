# ============================================================================
# grid.tcl : supply grid with met5 pairs on the turned banks' bars
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# bank ring bars
# ----------------------------------------------------------------------------
# After the turn a bank's four met4 bars run parallel to met5, ground, power,
# power and ground from south to north. All banks share one row, so two met5
# strap pairs a period, one starting at each pair of bars, lie on the bars.
set bank [lindex [instances_of $bank_master] 0]
set transform [$bank getTransform]
set bars {}
foreach mterm [[$bank getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "met4"} {
        continue
      }
      set rect [$shape getBox]
      $transform apply $rect
      if {[$rect dx] > [$rect dy]} {
        lappend bars [list [$rect yMin] [$rect yMax] [$mterm getSigType]]
      }
    }
  }
}
set bars [lsort -integer -index 0 $bars]
if {[llength $bars] != 4 || [lmap bar $bars {lindex $bar 2}] ne {GROUND POWER POWER GROUND}} {
  error "bank bars not as expected: $bars"
}

set bar_width [um [expr {[lindex $bars 0 1] - [lindex $bars 0 0]}]]
set bar_gap   [um [expr {[lindex $bars 1 0] - [lindex $bars 0 1]}]]
set south_bar [um [lindex $bars 0 0]]
set north_bar [um [lindex $bars 2 0]]

# The pitch puts the north pair half a period from the south pair. An
# offset counts to the centre of the first strap.
set periods     [expr {round(($north_bar - $south_bar) / $met5_pitch - 0.5)}]
set pair_pitch  [expr {round(($north_bar - $south_bar) / ($periods + 0.5) / 0.01) * 0.01}]
set core_bottom [um [[$block getCoreArea] yMin]]
set south_offset [expr {fmod($south_bar - $core_bottom, $pair_pitch) + $bar_width / 2}]
set north_offset [expr {fmod($north_bar - $core_bottom, $pair_pitch) + $bar_width / 2}]

# ----------------------------------------------------------------------------
# core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $bar_width -spacing $bar_gap -pitch $pair_pitch \
  -offset $south_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $bar_width -spacing $bar_gap -pitch $pair_pitch \
  -offset $north_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM bars and partition straps on met4, joined by the met5 straps above
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {met4 met5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# feed points
# ----------------------------------------------------------------------------
# The block is fed at the ends of its met5 straps on the west and east edges.
set die_right [[$block getDieArea] xMax]
set feed      [dbu $feed_length]
set met5      [[ord::get_db_tech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} {
        continue
      }
      foreach {x1 x2} [list 0 $feed [expr {$die_right - $feed}] $die_right] {
        if {[$shape xMin] <= $x1 && [$shape xMax] >= $x2} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $met5 $x1 [$shape yMin] $x2 [$shape yMax]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
  puts "feed points  $net_name [llength [$bterm getBPins]]"
  check_power_grid -net $net_name
}

puts [format "met5 pairs   width %.2f gap %.2f pitch %.2f, south offset %.2f, north offset %.2f" \
  $bar_width $bar_gap $pair_pitch $south_offset $north_offset]

source flow/common/close.tcl
