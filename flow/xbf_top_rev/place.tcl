# ============================================================================
# place.tcl : revision placement, reset stages and spare cover
# ============================================================================
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/xbf_top/scan_domains.tcl
source flow/xbf_top/spares.tcl

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# channel mouths
# ----------------------------------------------------------------------------
# As in the top's placement, soft blockages keep global placement out of the
# mouths of the channels between SRAMs.
set core  [$block getCoreArea]
set walls [list [list [$core xMin] [$core xMin] [$core yMin] [$core yMax]]]
foreach inst [concat [instances_of $bank_master] [instances_of $weight_master]] {
  set box [$inst getBBox]
  lappend walls [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
lappend walls [list [$core xMax] [$core xMax] [$core yMin] [$core yMax]]
set walls [lsort -integer -index 0 $walls]

set depth [dbu $mouth_depth]
for {set i 1} {$i < [llength $walls]} {incr i} {
  lassign [lindex $walls $i-1] - left_x left_bottom left_top
  lassign [lindex $walls $i] right_x - right_bottom right_top
  set bottom [expr {max($left_bottom, $right_bottom)}]
  set top    [expr {min($left_top, $right_top)}]
  foreach mouth [list $bottom $top] {
    if {$mouth > [$core yMin] && $mouth < [$core yMax]} {
      set blockage [odb::dbBlockage_create $block $left_x [expr {$mouth - $depth}] $right_x [expr {$mouth + $depth}]]
      $blockage setSoft
    }
  }
}

# ----------------------------------------------------------------------------
# channel east of the weight store
# ----------------------------------------------------------------------------
# The revision's register block settled in the channel between the weight
# store and the bank on its right, and the clock tree then joined sinks on
# either side of that bank. The routed branches ran round it at 0.70 ns of
# slew, so the channel and the strip below its mouth are kept clear.
set weights [lindex [instances_of $weight_master] 0]
set weights_box [$weights getBBox]
set channel_right [$core xMax]
foreach inst [instances_of $bank_master] {
  set box [$inst getBBox]
  if {[$box xMin] >= [$weights_box xMax] && [$box xMin] < $channel_right} {
    set channel_right [$box xMin]
  }
}
set channel [odb::dbBlockage_create $block [$weights_box xMax] [expr {[$weights_box yMin] - [dbu $channel_strip]}] \
  $channel_right [$weights_box yMax]]
$channel setSoft

global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# The bank's own registers still stand at its pins in the channel, so the
# channel is freed again before the reset stages and spares look for room.
odb::dbBlockage_destroy $channel

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
lassign [stitch_scan_chains_by_clock $scan_chains $scan_input $scan_output $scan_tail_exclude $scan_columns \
  $scan_main_clock $scan_lockup_latch] lengths changes
puts "scan: chains of $lengths flip-flops, $changes lockup latches"

# ----------------------------------------------------------------------------
# reset stages
# ----------------------------------------------------------------------------
proc is_flop {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [string match *__*df* [[$inst getMaster] getName]]}
}

proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The registers a stage resets are found by following its output forward
# through the bypass and then through buffers and inverters alone. Scan
# inputs are not followed, since the chain links a stage to a neighbour it
# does not serve.
proc served_registers {stage depth} {
  set found  [dict create]
  set nets   [list [[$stage findITerm Q] getNet]]
  set seen   [dict create]
  set drives {}
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[llength [flop_loads $net]] > 0} {
        lappend drives $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE} || $inst eq $stage} {
          continue
        }
        if {[is_flop $inst]} {
          dict set found [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock] && ($level < 2 || [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  list [dict values $found] $drives
}

proc mean_location {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [instance_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc median_location {insts} {
  set points [lmap inst $insts {instance_center $inst}]
  list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]
}

# Lower left corner on the row and site nearest a centre point.
proc site_location {inst center} {
  set row   [lindex [[ord::get_db_block] getRows] 0]
  set site  [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  lassign $center x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - [$site getHeight] / 2}]
  list [expr {$origin_x + round(double($x - $origin_x) / [$site getWidth]) * [$site getWidth]}] \
    [expr {$origin_y + round(double($y - $origin_y) / [$site getHeight]) * [$site getHeight]}]
}

proc place_at {inst center} {
  lassign [site_location $inst $center] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A net that drives more reset pins than the bound is split by location
# into halves until each part is within it, and each part takes a buffer at
# its mean.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points [lmap iterm $loads {concat [instance_center [$iterm getInst]] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]
}

proc build_reset_tree {net limit buffer_master} {
  set count 0
  for {set round 0} {$round < 4 && [llength [$net getITerms]] - 1 > $limit} {incr round} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach part [split_loads $loads $limit] {
      lassign [mean_location [lmap iterm $part {$iterm getInst}]] x y
      set pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree_$count"
      insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list [um $x] [um $y]] \
        -buffer_name $name -net_name $name
      incr count
    }
  }
  return $count
}

set stages {}
foreach inst [$block getInsts] {
  if {[string match $reset_stages [$inst getName]] && [is_flop $inst]} {
    lappend stages [list [$inst getName] $inst]
  }
}
set stages [lmap entry [lsort -dictionary -index 0 $stages] {lindex $entry 1}]
if {[llength $stages] != $reset_stage_count} {
  error "reset: [llength $stages] stage registers found, $reset_stage_count expected"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed_stages {}
set trees 0
set tree_buffers 0
foreach register_stage $stages {
  set name [$register_stage getName]
  lassign [served_registers $register_stage $reset_trace_depth] served drives

  if {[regexp {^u_rst_part(\d+)} $name -> part]} {
    set partition [lindex [instances_of $part_master] $part]
    lassign [[$partition findITerm $part_reset_pin] getAvgXY] - pin_x pin_y
    set register [lindex [lmap inst $served {expr {[string match [format $part_reset_register $part] \
      [$inst getName]] ? $inst : [continue]}}] 0]
    if {$register eq ""} {
      error "reset: $name feeds no [format $part_reset_register $part]"
    }
    set offset [dbu $part_reset_offset]
    place_at $register_stage [list [expr {$pin_x - $offset}] [expr {$pin_y + $offset}]]
    place_at $register [list [expr {$pin_x + $offset}] [expr {$pin_y + $offset}]]
    puts [format "reset: %-14s beside u_part%d/%s at (%.1f, %.1f) with %s" $name $part $part_reset_pin \
      [um $pin_x] [um $pin_y] [$register getName]]
    continue
  }

  if {[llength $served] == 0} {
    error "reset: $name resets no register"
  }
  set center [median_location $served]
  set bypass [lmap iterm [[[$register_stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    expr {[$iterm isInputSignal] && $inst ne $register_stage && ![is_flop $inst] && ![[$inst getMaster] isBlock] \
      ? $inst : [continue]}
  }]
  set width [[$register_stage getMaster] getWidth]
  foreach inst $bypass {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_window $center $width $row_height [dbu $spare_halo]] x y
  set x [lindex [site_location $register_stage [list [expr {$x + [[$register_stage getMaster] getWidth] / 2}] \
    [expr {$y + $row_height / 2}]]] 0]
  foreach inst [concat [list $register_stage] $bypass] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  foreach net $drives {
    set added [build_reset_tree $net $reset_fanout $reset_buffer]
    if {$added > 0} {
      incr tree_buffers $added
      incr trees
    }
  }
  lappend placed_stages [list $register_stage $served]
  puts [format "reset: %-14s at the median (%.1f, %.1f) of %d registers, with %d bypass cells" $name \
    [um [lindex $center 0]] [um [lindex $center 1]] [llength $served] [llength $bypass]]
}
puts "reset: [llength $stages] stages placed, $tree_buffers buffers in $trees trees"

# Global placement leaves some cells over the SRAMs. The cover is taken
# from legal locations, so that no cluster is sited for a flip-flop that
# legalization then moves to the macro's far side.
set_placement_padding -masters $tie_cells -left 1 -right 1
detailed_placement

# stage distances after legalization
foreach entry $placed_stages {
  lassign $entry register_stage served
  lassign [instance_center $register_stage] x y
  set distances [lsort -real [lmap inst $served {
    lassign [instance_center $inst] load_x load_y
    um [expr {abs($load_x - $x) + abs($load_y - $y)}]
  }]]
  puts [format "reset: %-14s at (%.1f, %.1f), loads from %.1f to %.1f um" [$register_stage getName] [um $x] [um $y] \
    [lindex $distances 0] [lindex $distances end]]
}

# ----------------------------------------------------------------------------
# spare cover
# ----------------------------------------------------------------------------
# The flip-flops are taken group by group, and within a group the one
# farthest from the group's median first. The next cluster goes to the
# candidate window within reach of that flip-flop that has the most
# uncovered flip-flops of any group within reach. A flip-flop counts as
# covered from the placed cells' mean, as the reach check measures it.
proc distance {point x y} {
  expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

# Windows of a size on a grid of rows, clear of macro halos and channel
# mouths, as lower left corner and the point the reach is measured from.
# Besides the grid, windows stand against both sides of every keepout and
# the core's right edge, to reach into narrow strips beside the macros.
proc clear_windows {width height step rows boxes offset} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set pitch  [expr {$rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set base_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  set columns [list [expr {[$core xMax] - $width}]]
  for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x $step} {
    lappend columns $x
  }
  foreach box $boxes {
    lappend columns [lindex $box 2] [expr {[lindex $box 0] - $width}]
  }
  set columns [lmap x [lsort -integer -unique $columns] {
    expr {$x >= [$core xMin] && $x + $width <= [$core xMax] ? $x : [continue]}
  }]
  lassign $offset offset_x offset_y
  set windows {}
  for {set y $base_y} {$y + $height <= [$core yMax]} {incr y $pitch} {
    foreach x $columns {
      set clear 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend windows [list $x $y [expr {$x + $offset_x}] [expr {$y + $offset_y}]]
      }
    }
  }
  return $windows
}

# Mean centre of the cells of a cluster whose masters match a pattern,
# against the window's lower left corner, laid out as place_spare_cluster
# does it.
proc reference_offset {cells pitch pattern} {
  global spare_tie
  set db         [ord::get_db]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set masters {}
  foreach {cell count} $cells {
    lappend masters {*}[lrepeat $count $cell]
  }
  set points {}
  set placed 0
  for {set row 0} {$row < ([llength $masters] + 6) / 7} {incr row} {
    set y [expr {$row * $row_height + $row_height / 2}]
    foreach cell [concat [list $spare_tie] [lrange $masters [expr {$row * 7}] [expr {$row * 7 + 6}]]] {
      set x [expr {$cell eq $spare_tie ? 0 : ($placed % 8) * $pitch}]
      if {[string match $pattern $cell]} {
        lappend points [list [expr {$x + [[$db findMaster $cell] getWidth] / 2}] $y]
      }
      incr placed
    }
  }
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc windows_clear_of {windows width height box} {
  lassign $box x0 y0 x1 y1
  lmap window $windows {
    lassign $window x y
    expr {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0 ? [continue] : $window}
  }
}

# The window within reach of a lead point with the most open points within
# reach, or the nearest window if none is within reach.
proc best_window {lead open windows reach} {
  lassign $lead lead_x lead_y
  set near [lmap point $open {expr {[distance $point $lead_x $lead_y] <= 2 * $reach ? $point : [continue]}}]
  set best ""
  set best_count -1
  set nearest ""
  set nearest_distance ""
  foreach window $windows {
    lassign $window - - x y
    set apart [distance $lead $x $y]
    if {$nearest eq "" || $apart < $nearest_distance} {
      set nearest $window
      set nearest_distance $apart
    }
    if {$apart > $reach} {
      continue
    }
    set count 0
    foreach point $near {
      if {[distance $point $x $y] <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $window
      set best_count $count
    }
  }
  expr {$best ne "" ? $best : $nearest}
}

# Covers the open points with clusters of the given cells, each named by
# its prefix or the lead's group, and returns the count of clusters and
# cells and the windows the clusters took.
proc cover {open prefix cells pitch reach windows width height record reference} {
  global spare_tie spare_halo
  set clusters 0
  set spares 0
  set index [dict create]
  set taken {}
  while {[llength $open] > 0} {
    set lead   [lindex $open 0]
    set window [best_window $lead $open $windows $reach]
    if {$window eq ""} {
      error "spares: no candidate window left for [[lindex $lead 2] getName]"
    }
    lassign $window window_x window_y
    set group [expr {$prefix eq "" ? "[lindex $lead 3]_" : $prefix}]
    dict incr index $group
    set name "$group[expr {[dict get $index $group] - ($prefix eq "" ? 0 : 1)}]"
    set center [list [expr {$window_x + $width / 2}] [expr {$window_y + $height / 2}]]
    lassign [place_spare_cluster $name $center $cells [clock_port_of [lindex $lead 2]] $spare_tie $pitch \
      [dbu $spare_halo] $record] count origin_x origin_y
    set box [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + $height}]]
    set windows [windows_clear_of $windows $width $height $box]
    lappend taken $box
    lassign [cells_center "spare_${name}_$reference"] x y

    set left [lmap point $open {expr {[distance $point $x $y] <= $reach ? [continue] : $point}}]
    set reached [expr {[llength $open] - [llength $left]}]
    if {[lindex $left 0] eq $lead} {
      puts "spares: $name leaves its lead [[lindex $lead 2] getName] [format %.1f [um [distance $lead $x $y]]] um away"
      set left [lrange $left 1 end]
    }
    set open $left
    puts [format "spares: %-10s %2d cells at (%.1f, %.1f) for %s, %d flip-flops within %.0f um, %d left" $name $count \
      [um $x] [um $y] [[lindex $lead 2] getName] $reached [um $reach] [llength $open]]
    incr spares $count
    incr clusters
  }
  list $clusters $spares $taken
}

# flip-flops in group order
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops [concat [instance_center $inst] [list $inst]]
  }
}
set ordered {}
foreach {group patterns} $spare_groups {
  set members {}
  set others  {}
  foreach point $flops {
    set name [[lindex $point 2] getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {$match} {
      lappend members [concat $point [list $group]]
    } else {
      lappend others $point
    }
  }
  set flops $others
  if {[llength $members] == 0} {
    continue
  }
  lassign [median_location [lmap point $members {lindex $point 2}]] median_x median_y
  set members [lmap point $members {list [distance $point $median_x $median_y] $point}]
  foreach entry [lsort -integer -decreasing -index 0 $members] {
    lappend ordered [lindex $entry 1]
  }
}

# clusters
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes        [keepout_boxes [dbu $spare_halo]]
set cluster_rows [expr {([tcl::mathop::+ {*}[lmap {cell count} $spare_cells_cover {set count}]] + 6) / 7}]
set width        [expr {8 * [dbu $spare_pitch]}]
set height       [expr {$cluster_rows * $row_height}]
lassign $spare_grid step rows
set windows [clear_windows $width $height [dbu $step] $rows $boxes \
  [reference_offset $spare_cells_cover [dbu $spare_pitch] *]]
puts "spares: [llength $windows] cluster windows clear of macro halos and channel mouths"

set record [open $::env(RESULTS)/spares.txt w]
puts $record "# cluster, instance, master, location before legalization (um)"
lassign [cover $ordered "" $spare_cells_cover [dbu $spare_pitch] [dbu $spare_reach] $windows $width $height $record *] \
  clusters cluster_cells taken

# repeaters
set buffers [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_4" \
    ? [instance_center $inst] : [continue]}
}]
set reach  [dbu $repeater_reach]
set open   [lmap point $ordered {
  foreach buffer $buffers {
    if {[distance $point {*}$buffer] <= $reach} {
      set point ""
      break
    }
  }
  expr {$point eq "" ? [continue] : $point}
}]
puts "spares: [llength $open] of [llength $ordered] flip-flops beyond [format %.0f $repeater_reach] um of a cluster's buf_4"
set width   [expr {8 * [dbu $repeater_pitch]}]
set height  $row_height
lassign $repeater_grid step rows
set windows [clear_windows $width $height [dbu $step] $rows $boxes \
  [reference_offset $repeater_cells [dbu $repeater_pitch] *buf_4]]
foreach box $taken {
  set windows [windows_clear_of $windows $width $height $box]
}
lassign [cover $open rep $repeater_cells [dbu $repeater_pitch] $reach $windows $width $height $record *buf_4] repeaters repeater_cells
puts "spares: $cluster_cells cells in $clusters clusters, $repeater_cells cells in $repeaters repeaters,\
  [llength $ordered] flip-flops"

# ----------------------------------------------------------------------------
# spare tie nets
# ----------------------------------------------------------------------------
# A metal-only change leaves the wires of a tie net above met2 in place, as
# the upper masks must not change, and those wires cover the spare pins that
# the change has to reach. Every tie net of the clusters and repeaters is
# therefore held to met1 and met2. Without the hook the flow stops.
if {![info exists ::env(PNR_HOOKS)]} {
  error "spares: PNR_HOOKS not set, the tie nets cannot be held below met3"
}
source $::env(PNR_HOOKS)
if {[info procs keep_net_layers] eq ""} {
  error "spares: $::env(PNR_HOOKS) has no keep_net_layers"
}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_* [$inst getName]] && [[$inst getMaster] getName] eq $spare_tie} {
    set net [[$inst findITerm LO] getNet]
    if {$net eq "NULL"} {
      error "spares: [$inst getName] drives no tie net"
    }
    lappend tie_nets [$net getName]
  }
}
set held [keep_net_layers met1-met2 $tie_nets]
if {$held != [llength $tie_nets] || $held == 0} {
  error "spares: $held of [llength $tie_nets] tie nets held to met1-met2"
}
puts "spares: $held tie nets held to met1-met2"

set revision [place_revision_cells $revision_cells [cells_center $revision_anchor] [dbu $revision_pitch] \
  [dbu $spare_halo] $record]
close $record
if {$revision != 8} {
  error "revision: $revision tie cells found, 8 expected"
}
puts "revision: $revision tie cells"

# new cells join the supply nets
global_connect

source flow/common/close.tcl
