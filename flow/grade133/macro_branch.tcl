set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set clk_net [$block findNet clk]
set pin_box [[lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# The macros' clock pins leave the register tree. They are taken by a
# branch of their own, whose input stays open until the tree is built, so
# the tree builder neither balances nor buffers it.
set kinds {RM_IHPSG13_1P_512x64_c2_bm_bist data RM_IHPSG13_1P_64x64_c2_bm_bist tag RM_IHPSG13_1P_512x16_c2_bm_bist parity}
set floor [$core yMin]
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {[$box xMin] + [$box xMax] < 2 * $core_middle ? "west" : "east"}]
  set floor [expr {max($floor, [$box yMax] + $halo)}]
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    dict lappend groups $column,[dict get $kinds $master] $iterm
  }
}

set ::branch_nets {}
proc branch_buffer {name master x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::branch_nets $net
  return $net
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $points] / 2}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc centre {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
  }
  return [centre_of $points]
}

# The root stands under the clock pin, below the trunk's root. Each column
# gets a repeater halfway to the floor of the north band, a repeater on that
# floor, a driver at the middle of its leaves and an upper driver halfway
# from the floor repeater to the leaves nearer the floor than the column
# driver, and each pair of macros of one kind a leaf between their pin
# edges, so no net has more than four clock pins. The parity pair, whose pin
# edges face the floor, takes the upper driver; the data and tag pairs, in
# channels that the column driver reaches only around the macros, take the
# column driver. Every macro's clock thus passes five buffers of the branch,
# and the long legs to the channels share no wire with the parity pair's.
set root_y [expr {[$core yMax] - 40 * $dbu}]
set root [branch_buffer macro_branch_root sg13g2_buf_16 $pin_x $root_y ""]
foreach column {west east} {
  set leaves [dict filter $groups key $column,*]
  set points {}
  dict for {key iterms} $leaves {
    lappend points {*}[centre $iterms]
  }
  lassign [centre_of $points] column_x column_y
  set floor_y [expr {$floor + 20 * $dbu}]
  set middle [branch_buffer macro_branch_${column}_middle sg13g2_buf_16 [expr {($pin_x + $column_x) / 2}] \
    [expr {($root_y + $floor_y) / 2}] $root]
  set repeater [branch_buffer macro_branch_${column}_floor sg13g2_buf_16 $column_x $floor_y $middle]
  set driver [branch_buffer macro_branch_$column sg13g2_buf_16 $column_x $column_y $repeater]
  set upper_leaves {}
  set upper_points {}
  dict for {key iterms} $leaves {
    lassign [centre $iterms] x y
    if {abs($y - $floor_y) < abs($y - $column_y)} {
      lappend upper_leaves $key
      lappend upper_points $x $y
    }
  }
  set upper ""
  if {[llength $upper_leaves] > 0} {
    lassign [centre_of $upper_points] x y
    set upper [branch_buffer macro_branch_${column}_upper sg13g2_buf_16 [expr {($column_x + $x) / 2}] \
      [expr {($floor_y + $y) / 2}] $repeater]
  }
  dict for {key iterms} $leaves {
    set kind [lindex [split $key ,] 1]
    lassign [centre $iterms] x y
    set input [expr {$key in $upper_leaves ? $upper : $driver}]
    set leaf [branch_buffer macro_branch_${column}_$kind sg13g2_buf_8 $x $y $input]
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    puts [format "macro branch: %s %s, %d clock pins, leaf at %.1f %.1f um, from %s" $column $kind [llength $iterms] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$key in $upper_leaves ? "the upper driver" : "the column driver"}]]
  }
}
