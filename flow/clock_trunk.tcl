set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# macro columns and the floor of the north band
set west_x1 [$core xMin]
set east_x0 [$core xMax]
set floor [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] < 2 * $core_middle} {
    set west_x1 [expr {max($west_x1, [$box xMax] + $halo)}]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin] - $halo)}]
  }
  set floor [expr {max($floor, [$box yMax] + $halo)}]
}

set clk_net [$block findNet clk]
set pin_box [[lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks by region
# The north band is split at the pin. Clock gates count as sinks of the
# region they stand in, and their flops follow them.
set regions {band_west band_east spine column_west column_east}
foreach region $regions {
  set sinks($region) {}
}
foreach iterm [$clk_net getITerms] {
  lassign [sink_location $iterm] x y
  if {$y >= $floor} {
    set region [expr {$x < $pin_x ? "band_west" : "band_east"}]
  } elseif {$x < $west_x1} {
    set region column_west
  } elseif {$x > $east_x0} {
    set region column_east
  } else {
    set region spine
  }
  lappend sinks($region) $iterm
}

# The hook runs inside a procedure, so the trunk's own procedure shares its
# cell and nets through globals.
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::trunk_nets {}
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] [expr {$y - [$::trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::trunk_nets $net
  return $net
}

# The root stands below the pin. Each region gets a tap at the centre of its
# sinks. The spine and the columns are reached through a repeater on the
# floor of the north band, above the tap, so that no trunk wire is longer
# than the longest unbuffered wire of the data paths.
set root [trunk_buffer clock_trunk_root $pin_x [expr {[$core yMax] - 20 * $dbu}] $clk_net]
foreach region $regions {
  set count [llength $sinks($region)]
  if {$count == 0} {
    puts "clock trunk: $region has no sinks"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks($region) {
    lassign [sink_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set input $root
  if {![string match band_* $region]} {
    set input [trunk_buffer clock_trunk_${region}_floor $x [expr {$floor + 20 * $dbu}] $root]
  }
  set tap [trunk_buffer clock_trunk_$region $x $y $input]
  foreach iterm $sinks($region) {
    $iterm disconnect
    $iterm connect $tap
  }
  puts [format "clock trunk: %s, %d sinks, tap at %.1f %.1f um" $region $count \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# trunk wires at double width and spacing on the upper signal layers
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
source [file join $::env(PROJECT_DIR) tools trunk_routing.tcl]
detailed_placement
