# ============================================================================
# eco.tcl : beam output ECO on the routed partition database
# ============================================================================
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$design/route.tcl
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_CONE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# database names
# ----------------------------------------------------------------------------
# The database keeps the brackets of synthesis names escaped, bus ports
# aside.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc free_name {kind name} {
  set block [ord::get_db_block]
  set base "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set candidate $base
  set index 0
  while {[$block find$kind $candidate] ne "NULL"} {
    set candidate "${base}_[incr index]"
  }
  return $candidate
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}
set touched_nets {}

# ----------------------------------------------------------------------------
# registers
# ----------------------------------------------------------------------------
# The change adds and removes no register, so every register of the new
# netlist stands in the database under its name, spares aside. This stage
# stops otherwise, because an added register would need a scan flip-flop
# stitched into a chain.
set missing {}
foreach name $synthesis_registers {
  if {[find_instance $name] eq "NULL"} {
    lappend missing $name
  }
}
set layout_registers 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![string match spare* [$inst getName]]} {
    incr layout_registers
  }
}
if {[llength $missing] > 0 || $layout_registers != [llength $synthesis_registers]} {
  puts "eco: registers missing in the database: [lrange $missing 0 19]"
  error "eco: [llength $synthesis_registers] registers in synthesis, $layout_registers in the database"
}

set endpoints {}
foreach entry $cone_registers {
  lassign $entry name pin net
  set inst [find_instance $name]
  lappend endpoints [list $inst [$inst findITerm $pin] $net]
}

# ----------------------------------------------------------------------------
# incremental session
# ----------------------------------------------------------------------------
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cells -left 1 -right 1

remove_fillers
global_route -start_incremental

# masters and places of the frozen cells
set frozen_cells {}
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# old cone
# ----------------------------------------------------------------------------
# Combinational fan-in of the changed registers' D pins, back to registers
# and ports.
set old_cone {}
set pending {}
foreach endpoint $endpoints {
  lappend pending [[lindex $endpoint 1] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [dict exists $old_cone [$inst getName]]} {
    continue
  }
  dict set old_cone [$inst getName] $inst
  foreach iterm [signal_iterms $inst input] {
    lappend pending [$iterm getNet]
  }
}

# Only cells whose every load is a changed D pin or another such cell go.
set endpoint_pins {}
foreach endpoint $endpoints {
  dict set endpoint_pins [[lindex $endpoint 1] getId] 1
}
set removable $old_cone
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $removable {
    set keep 0
    foreach iterm [signal_iterms $inst output] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set keep 1
      }
      foreach load [net_loads $net] {
        set load_inst [$load getInst]
        if {![dict exists $endpoint_pins [$load getId]] && ![dict exists $removable [$load_inst getName]] && ![is_diode $load_inst]} {
          set keep 1
        }
      }
    }
    if {$keep} {
      dict unset removable $name
      set changed 1
    }
  }
}

set old_nets {}
foreach endpoint $endpoints {
  set iterm [lindex $endpoint 1]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
}
set removed_cells {}
dict for {name inst} $removable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend old_nets $net
      touch $net
    }
  }
  lappend removed_cells "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# nets left with nothing but antenna diodes
set removed_nets 0
foreach net [lsort -unique $old_nets] {
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set others 0
  foreach iterm [$net getITerms] {
    if {![is_diode [$iterm getInst]]} {
      incr others
    }
  }
  if {$others == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      lappend removed_cells "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: old cone of [dict size $old_cone] cells, [llength $removed_cells] removed with $removed_nets nets"

# ----------------------------------------------------------------------------
# new cone
# ----------------------------------------------------------------------------
# Source nets are the database nets of the same registers and ports.
set net_map {}
foreach entry $cone_sources {
  lassign $entry synthesis_net kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set iterm [[find_instance $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [free_name Net $synthesis_net]]
      $iterm connect $net
    }
  }
  dict set net_map $synthesis_net $net
}

# nets that something in the cone reads
set read_nets {}
foreach endpoint $endpoints {
  dict set read_nets [lindex $endpoint 2] 1
}
foreach entry $cone_cells {
  lassign $entry name master pins
  set master [$db findMaster $master]
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
      dict set read_nets $net 1
    }
  }
}

# Unused spares serve cells of their own master, or with ECO_SPARES=type of
# their own function at any drive strength.
proc spare_kind {master} {
  if {$::env(ECO_SPARES) eq "type"} {
    return [regsub {_[0-9]+$} $master {}]
  }
  return $master
}

set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_register $inst]} {
    continue
  }
  set outputs [signal_iterms $inst output]
  if {[llength $outputs] != 1 || [llength [signal_iterms $inst input]] == 0} {
    continue
  }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [llength [net_loads $net]] == 0} {
    dict lappend spares [spare_kind [[$inst getMaster] getName]] $inst
  }
}

set new_cells {}
set spare_cells {}
set spare_names {}
foreach entry $cone_cells {
  lassign $entry name master_name pins
  set kind [spare_kind $master_name]
  if {[dict exists $spares $kind] && [llength [dict get $spares $kind]] > 0} {
    set inst [lindex [dict get $spares $kind] 0]
    dict set spares $kind [lrange [dict get $spares $kind] 1 end]
    $inst setDoNotTouch 0

    # A spare in use takes the name of its cell, since checks drop spares as
    # cells that drive nothing.
    lappend spare_names "[$inst getName] [free_name Inst $name]"
    $inst rename [lindex $spare_names end 1]
    foreach iterm [signal_iterms $inst input] {
      touch [$iterm getNet]
      $iterm disconnect
    }
    lappend spare_cells $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [free_name Inst $name]]
    lappend new_cells $inst
  }
  foreach {pin synthesis_net} $pins {
    if {![dict exists $read_nets $synthesis_net]} {
      continue
    }
    if {![dict exists $net_map $synthesis_net]} {
      dict set net_map $synthesis_net [odb::dbNet_create $block [free_name Net $synthesis_net]]
    }
    set net [dict get $net_map $synthesis_net]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

foreach endpoint $endpoints {
  lassign $endpoint inst iterm synthesis_net
  set net [dict get $net_map $synthesis_net]
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# dead gates
# ----------------------------------------------------------------------------
# Gates whose outputs no longer reach anything go, back through their
# inputs. Registers, spares and tie cells stay.
set pending [dict keys $touched_nets]
set swept 0
while {[llength $pending] > 0} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [net_loads $net]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [string match spare* [$inst getName]] || [[$inst getMaster] getName] in $tie_cells} {
    continue
  }
  foreach iterm [signal_iterms $inst input] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
}
puts "eco: new cone of [llength $cone_cells] cells, [llength $spare_cells] on spares, [llength $new_cells] new, $swept dead gates swept"

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
# New cells start where their placed neighbours pull them, drawn together
# towards the output registers so that the wires inside the cone stay short.
# The legalizer then takes them to free sites with every other cell locked.
proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set anchor_x 0
set anchor_y 0
foreach endpoint $endpoints {
  lassign [instance_center [lindex $endpoint 0]] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $endpoints]}]
set anchor_y [expr {$anchor_y / [llength $endpoints]}]

set positions {}
foreach inst $new_cells {
  dict set positions [$inst getName] [list $anchor_x $anchor_y]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      # A source net counts at its driver alone, since its other loads lie
      # anywhere in the partition.
      set others [$net getITerms]
      if {![string match eco_* [$net getName]]} {
        set others [list [net_driver $net]]
      }
      foreach other $others {
        if {$other eq "NULL" || [$other getInst] eq $inst} {
          continue
        }
        set name [[$other getInst] getName]
        if {[dict exists $positions $name]} {
          lassign [dict get $positions $name] x y
        } else {
          lassign [instance_center [$other getInst]] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set eco_spread 0.3
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  set x [expr {$anchor_x + $eco_spread * ($x - $anchor_x)}]
  set y [expr {$anchor_y + $eco_spread * ($y - $anchor_y)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set movable {}
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
legalize $movable

# ----------------------------------------------------------------------------
# repair and routing rounds
# ----------------------------------------------------------------------------
# Every cell and net outside the ECO is held, so that repair sizes and
# buffers the new cone alone. Cells that the frozen database lacks, the
# spares in use and the nets that reach them are the ECO.
proc hold_others {frozen_cells spare_cells} {
  set block [ord::get_db_block]
  set eco {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]] || $inst in $spare_cells} {
      dict set eco [$inst getName] 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $eco [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set open 0
    foreach iterm [$net getITerms] {
      if {[dict exists $eco [[$iterm getInst] getName]]} {
        set open 1
        break
      }
    }
    if {!$open} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Repair makes room for larger cells by pushing their neighbours aside,
# dont_touch or not, so the held cells are locked as well.
proc release_others {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
  set ::locked_cells {}
}
set locked_cells {}

# Cells added or resized since the frozen database take free sites, and
# the nets of every changed cell lose their wires for the incremental route.
proc settle_changes {frozen_cells spare_cells} {
  set block [ord::get_db_block]
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_cells $name] || [[$inst getMaster] getName] ne [lindex [dict get $frozen_cells $name] 0]} {
      dict set movable $name 1
    }
  }
  legalize $movable

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $movable $name] || $inst in $spare_cells
        || [$inst getLocation] ne [lindex [dict get $frozen_cells $name] 1]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          touch [$iterm getNet]
        }
      }
    }
  }

  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

proc route_in_detail {} {
  set options [list \
    -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer    $::route_top_layer \
    -output_drc           $::results/$::stage.drc.rpt \
    -droute_end_iter      64 \
    -verbose              1]
  detailed_route {*}$options
  set antennas [check_antennas]
  for {set round 1} {$round <= $::antenna_rounds && $antennas > 0} {incr round} {
    puts "antennas: round $round on $antennas nets"
    repair_antennas $::antenna_diode -ratio_margin $::antenna_ratio_margin
    detailed_route {*}$options
    set antennas [check_antennas]
  }
  puts "antennas: $antennas nets left after detailed routing"
}

# Each corner's timing comes from its own extraction of the routed wires.
proc time_routed_wires {} {
  foreach corner $::corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules_dir/[dict get $::extraction_rules $corner]
    write_spef $::results/eco_round.$corner.spef
    read_spef -corner $corner $::results/eco_round.$corner.spef
  }
  file delete {*}[glob -nocomplain $::results/eco_round.*.spef]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $limits]
}

# The setup margin covers sign-off's 5% derate on paths of some 10 ns, and
# the slew and load margins the wires that routing adds after repair.
set eco_setup_margin 0.6
set eco_limit_margin 20

proc repair_round {round} {
  set held [hold_others $::frozen_cells $::spare_cells]
  repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_cell_moves -skip_placing_again
  release_others $held
  settle_changes $::frozen_cells $::spare_cells
  route_in_detail
  set timing [time_routed_wires]
  puts [format "eco: round %d setup %.3f ns, hold %.3f ns, %d slew and load violations on extracted wires" \
    $round {*}$timing]
  return $timing
}

# first round on placement estimates, further ones on extracted wires while
# they gain
estimate_parasitics -placement
lassign [repair_round 0] setup hold limits

set eco_rounds 5
for {set round 1} {$round <= $eco_rounds && ($setup < $eco_setup_margin || $limits > 0)} {incr round} {
  global_route -start_incremental
  set previous $setup
  lassign [repair_round $round] setup hold limits
  if {$setup <= $previous + 0.01 && $limits == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

check_placement -verbose

# ----------------------------------------------------------------------------
# record of the change
# ----------------------------------------------------------------------------
set removed {}
set added   {}
set resized {}
set moved   {}
dict for {name entry} $frozen_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed "$name [lindex $entry 0]"
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend resized "$name [lindex $entry 0] [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne [lindex $entry 1]} {
    lappend moved "$name [[$inst getMaster] getName]"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}

set rerouted 0
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    incr rerouted
  }
}

set record [open $results/eco.changes.txt w]
foreach {kind entries} [list removed $removed added $added resized $resized moved $moved] {
  foreach entry $entries {
    puts $record "$kind $entry"
  }
}
foreach entry $spare_names {
  puts $record "spare $entry"
}
close $record
puts "eco: [llength $removed] cells removed, [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $spare_cells] spares used, $rerouted nets routed again"

# ----------------------------------------------------------------------------
# database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------
# As in the finishing step, the router's patches are dropped by extraction,
# so the database, DEF and netlist are written first.
source flow/common/close.tcl

foreach {corner rules} $extraction_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules_dir/$rules
  write_spef $results/$stage.$corner.spef
}
