foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set names [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: no net $name"
    exit 1
  }
  lappend changed $net
}
close $names

# A net that gains pins keeps its wiring as special shapes of its own, but
# for one wire nearest to the new pins, which becomes a block pin of the net
# in this session. The net's own pins are taken off here, so the router draws
# only the branch from that wire to the new pins.
set branches {}
set lines [open $::env(ECO_GROWN)]
foreach line [split [string trim [read $lines]] "\n"] {
  lassign $line name inst pin
  set net [$block findNet $name]
  if {$net eq "NULL" || [[$block findInst $inst] findITerm $pin] eq "NULL"} {
    puts "eco route: no branch $line"
    exit 1
  }
  dict lappend branches $name [[$block findInst $inst] findITerm $pin]
}
close $lines

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc keep_as_special {net x y} {
  global shape shapes
  set wire [$net getWire]
  set items {}
  set anchor ""
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list via $via {*}[$shape getViaXY]]
      continue
    }
    set layer [$shape getTechLayer]
    set item [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lappend items $item
    set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    if {[$layer getName] in {Metal2 Metal3 Metal4}} {
      # a short wire counts as farther, since it leaves the router less room
      set far [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $x) + abs(([$shape yMin] + [$shape yMax]) / 2 - $y)}]
      if {$long < 2000} {
        incr far 1000000
      }
      if {$anchor eq "" || $far < [lindex $anchor 1]} {
        set anchor [list $item $far]
      }
    }
  }
  if {$anchor eq ""} {
    puts "eco route: net [$net getName] has no wire to branch from"
    exit 1
  }
  set anchor [lindex $anchor 0]
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {$item eq $anchor} {
      continue
    }
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
    } else {
      special_box $special {*}[lrange $item 1 end]
    }
  }
  odb::dbWire_destroy $wire
  set bterm [odb::dbBTerm_create $net "eco_branch_[llength [[ord::get_db_block] getBTerms]]"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}[lrange $anchor 1 end]
  $bpin setPlacementStatus FIRM
  return "[[lindex $anchor 1] getName] [lrange $anchor 2 end]"
}

# The writer takes no special wire of odd width and length, so such a patch
# grows by one step of the manufacturing grid in this session.
proc special_box {special layer x0 y0 x1 y1} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
    if {$x1 - $x0 < $y1 - $y0} {
      incr x1 $grid
    } else {
      incr y1 $grid
    }
  }
  odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
}

set anchors {}
dict for {name added} $branches {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "eco route: net $name has no wiring to branch from"
    exit 1
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  lassign [centre_of [lindex $added 0]] x y
  lappend anchors "$name at [keep_as_special $net $x $y]"
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $added $iterm] < 0} {
      $iterm disconnect
    }
  }
  lappend changed $net
}
puts "eco route: branches from [join $anchors {; }]"
set anchor_file [open $::env(ECO_ANCHORS) w]
puts $anchor_file [join $anchors "\n"]
close $anchor_file

# Output pins of the spare cells held no net before and may lie under a
# neighbour's Metal1 or Metal2. Such a neighbour is routed again with the
# changed nets if it stays below Metal5.
set bloat 0
set pins {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend pins [list [$iterm getInst] [[$iterm getMTerm] getName] [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                      [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    }
  }
}

proc over_pin {layer x0 y0 x1 y1} {
  global pins
  if {$layer ni {Metal1 Metal2 Via1}} {
    return ""
  }
  foreach pin $pins {
    lassign $pin inst name px0 py0 px1 py1
    if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
      return "[$inst getName]/$name"
    }
  }
  return ""
}

# Every other net becomes special wiring with its own shapes, so the router
# treats it as fixed metal and moves no wire but those of the changed nets.
set held 0
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set items {}
  set blocks {}
  set high 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list via $via {*}[$shape getViaXY]]
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set layer [$shape getTechLayer]
      lappend items [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set layers [list [$layer getName]]
      set pin [over_pin [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$pin ne ""} {
        lappend blocks "$pin [$layer getName]"
      }
    }
    foreach name $layers {
      if {$name ni {Metal1 Metal2 Metal3 Metal4}} {
        set high 1
      }
    }
  }
  if {[llength $blocks] && !$high} {
    puts "eco route: [$net getName] over [lsort -unique $blocks]"
    lappend freed $net
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
    } else {
      special_box $special {*}[lrange $item 1 end]
    }
  }
  $net setSpecial
  odb::dbWire_destroy $wire
  incr held
}
set changed [concat $changed $freed]
set rerouted [open $::env(ECO_REROUTED) w]
puts $rerouted [join [lmap net $changed {$net getName}] "\n"]
close $rerouted
puts "eco route: [llength $freed] neighbours freed: [lmap net $freed {$net getName}]"
puts "eco route: $held nets held, [llength $changed] to route"

set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose

# Diodes would be new cells, so long changed nets are cured by bridges alone.
repair_antennas -jumper_only
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 -output_drc $::env(ECO_DRC) -verbose 1
# A branch is checked on the final layout alone, since its driver and the
# rest of its wiring are held apart in this session.
set antennas {}
foreach net $changed {
  if {![dict exists $branches [$net getName]] && [check_antennas -net [$net getName]] > 0} {
    lappend antennas [$net getName]
  }
}
if {[llength $antennas]} {
  puts "eco route: [llength $antennas] nets break an antenna rule: $antennas"
  exit 1
}
write_def $::env(ECO_ROUTED_DEF)
