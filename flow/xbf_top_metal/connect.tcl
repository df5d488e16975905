# ============================================================================
# connect.tcl : metal-only connections on the routed 1.1 top
# ============================================================================
set results $::env(RESULTS)
set_thread_count 8

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
source $::env(METAL_MAP)

set block   [ord::get_db_block]
set changed [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "connect: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "connect: no pin $pin on $inst_name"
  }
  return $iterm
}

# The net on a pin, made if the pin has none.
proc pin_net {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    reconnect $iterm $net
  }
  return $net
}

proc output_pin {inst_name} {
  set master [[find_inst $inst_name] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "connect: $inst_name has no output"
}

proc source_net {source} {
  lassign [split $source :] kind name
  switch $kind {
    tap {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin
      set net [[find_iterm $inst_name $pin] getNet]
      if {$net eq "NULL"} {
        error "connect: $name drives no net"
      }
      return $net
    }
    spare {
      return [pin_net $name [output_pin $name] eco_$name]
    }
    high {
      return [pin_net $name HI ${name}_high]
    }
    low {
      return [pin_net $name LO ${name}_low]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
      }
      return $net
    }
  }
  error "connect: unknown source $source"
}

proc mark {net} {
  dict set ::changed [$net getName] 1
}

# Each pin that leaves or joins a net is recorded, so that the router keeps
# the rest of the net's wires.
set records {}

proc record {kind net iterm} {
  lappend ::records [list $kind [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Spares and tie cells are kept from repair by dont_touch, which also bars
# a new connection. It is lifted for the change and set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------------
# clamp
# ----------------------------------------------------------------------------
set moved 0
foreach {inst_name pin source} [concat $clamp_connections $clamp_outputs] {
  set iterm  [find_iterm $inst_name $pin]
  set target [source_net $source]
  set old    [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$target getName]} {
    continue
  }
  if {$old ne "NULL"} {
    mark $old
    record remove $old $iterm
  }
  reconnect $iterm $target
  mark $target
  record add $target $iterm
  incr moved
}
puts "connect: $moved clamp pins connected"

# ----------------------------------------------------------------------------
# version field
# ----------------------------------------------------------------------------
foreach {inst_name from to} $version_connections {
  set from_net [[find_iterm $inst_name $from] getNet]
  set to_net   [pin_net $inst_name $to ${inst_name}_[string tolower $to]]
  set tie [find_inst $inst_name]
  set loads {}
  foreach iterm [$from_net getITerms] {
    if {[$iterm getInst] ne $tie} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "connect: $inst_name $from drives no load"
  }
  foreach iterm $loads {
    record remove $from_net $iterm
    reconnect $iterm $to_net
    record add $to_net $iterm
  }
  lappend records [list move [$from_net getName] [$to_net getName] [$tie getName] $from $to]
  mark $from_net
  mark $to_net
  puts "connect: $inst_name loads moved from $from to $to"
}

# ----------------------------------------------------------------------------
# changed nets
# ----------------------------------------------------------------------------
set names [lsort [dict keys $changed]]
set list_file [open $results/changed_nets.txt w]
foreach name $names {
  puts $list_file $name
}
close $list_file

set record_file [open $results/changes.txt w]
foreach entry $records {
  puts $record_file [join $entry " "]
}
close $record_file
puts "connect: [llength $names] nets changed, [llength $records] pin changes"

write_def $results/1_connect.def
