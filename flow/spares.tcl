set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# free heights of the west column, from the south edge up
set column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    lappend column [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set column [lsort -real -index 0 $column]
set bands {}
set floor $core_y0
foreach macro $column {
  lappend bands [list $floor [lindex $macro 0]]
  set floor [lindex $macro 1]
}
lappend bands [list $floor $core_y1]

# Group rows: one row in a strip or gap, one beside each pin edge of a
# channel, and rows at most 215 um apart over the north band. The rows then
# keep every point of a macro within about 110 um of a row.
set edge_inset 12.0
set lines {}
foreach band $bands {
  lassign $band low high
  set height [expr {$high - $low}]
  if {$height < 50} {
    lappend lines [expr {($low + $high) / 2}]
  } elseif {$high < $core_y1} {
    lappend lines [expr {$low + $edge_inset}] [expr {$high - $edge_inset}]
  } else {
    set top [expr {$high - 7.0}]
    set first [expr {$low + $edge_inset}]
    set count [expr {int(ceil(($top - $first) / 215.0))}]
    for {set i 0} {$i <= $count} {incr i} {
      lappend lines [expr {$first + $i * ($top - $first) / $count}]
    }
  }
}

# thirteen columns over the core width, which keeps the farthest point of a
# macro column about 145 um from a group
set columns 13
set pitch [expr {($core_x1 - $core_x0) / $columns}]

# The spare area follows the cell area now, with room for the tree and the
# repairs still to come.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set target [expr {0.02 * $cell_area * $::env(SPARE_MARGIN)}]

set group_cells {sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1}
set extra_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1}
proc area_of {names} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
set groups [expr {$columns * [llength $lines]}]
set next 0
while {$groups * [area_of $group_cells] < $target} {
  lappend group_cells [lindex $extra_cells $next]
  set next [expr {($next + 1) % [llength $extra_cells]}]
}

# Channel rows beside the pins hold the fixed capture registers, so a group
# on a channel row goes into the channel fence next to it and joins the
# fence. The clock tree stays out of fences, so those groups have no flop.
proc channel_fence {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inset [expr {round(3 * $dbu)}]
  set best ""
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x < [$box xMin] || $x > [$box xMax] || abs($y - ([$box yMin] + [$box yMax]) / 2) > 60 * $dbu} {
        continue
      }
      set inside [expr {max([$box yMin] + $inset, min($y, [$box yMax] - $inset))}]
      if {$best eq "" || abs($inside - $y) < abs([lindex $best 1] - $y)} {
        set best [list $group $inside]
      }
    }
  }
  return $best
}

# Every input is tied low, no tie cell drives more than eight pins, and a
# flop takes the functional clock so that the tree balances it. Flops are
# left free of dont_touch because the tree builder refuses such sinks.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set clock_net [[$block findBTerm clk] getNet]
set count 0
set spare_area 0.0
set row 0
foreach y $lines {
  for {set column_index 0} {$column_index < $columns} {incr column_index} {
    set x [expr {$core_x0 + ($column_index + 0.5) * $pitch}]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set fence [channel_fence $px $py]
    set cells $group_cells
    if {$fence ne ""} {
      set py [lindex $fence 1]
      set cells [lsearch -all -inline -not -exact $group_cells sg13g2_dfrbpq_1]
    }
    set prefix "spare_${row}_${column_index}"
    set members {}
    set tie_loads 8
    set tie_index 0
    set index 0
    foreach name $cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${prefix}_[incr index]"]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$tie_loads == 8} {
          set tie [odb::dbInst_create $block $tie_master "${prefix}_tie[incr tie_index]"]
          set tie_net [odb::dbNet_create $block "${prefix}_low$tie_index"]
          [$tie findITerm L_LO] connect $tie_net
          lappend members $tie
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
    foreach inst $members {
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
      if {$fence ne ""} {
        [lindex $fence 0] addInst $inst
      }
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set spare_area [expr {$spare_area + [area_of $cells]}]
    incr count
  }
  incr row
}
global_connect

set record [open $::env(REPORTS_DIR)/spares.txt w]
puts $record [format "groups %d" $count]
puts $record [format "rows_um %s" [lmap y $lines {format %.1f [expr {$y - $core_y0}]}]]
puts $record [format "group_cells %s" $group_cells]
puts $record [format "spare_area_um2 %.1f" $spare_area]
puts $record [format "cell_area_um2 %.1f" $cell_area]
close $record
puts [format "spares: %d groups, %.1f um2 for %.1f um2 of cells" $count $spare_area $cell_area]
