set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# The memory read leaves under a nanosecond to the capture register, and a
# constant pin needs no wire across the channel. So each register that an
# A_DOUT pin drives alone, and each tie cell that drives one macro pin alone,
# is fixed in the rows beside its pin before global placement.
proc lone_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [lindex $loads 0]
}

proc pin_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$iterm isOutputSignal]} {
    set load [lone_load $net]
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} {
      return ""
    }
    set flop [$load getInst]
    if {[[$flop getMaster] findMTerm CLK] eq "NULL"} {
      return ""
    }
    return $flop
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] &&
        [lone_load $net] eq $iterm} {
      return [$driver getInst]
    }
  }
  return ""
}

set fixed 0
set band_edge [dict create]
set captures [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # cells of the read data and the tied pins, west to east
  set cells {}
  foreach iterm [$macro getITerms] {
    set cell [pin_cell $iterm]
    if {$cell ne ""} {
      set pin [$iterm getBBox]
      lappend cells [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $cell]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  if {[llength $cells] == 0} {
    continue
  }

  # rows on the pin side, nearest first, beyond the halo
  set pins_on_top [expr {[$macro getOrient] eq "MX"}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_on_top && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$pins_on_top && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # enough rows that every cell keeps near its pin, dealt out in turn
  set total_width 0
  foreach cell $cells {
    incr total_width [[[lindex $cell 1] getMaster] getWidth]
  }
  set count [expr {int(ceil($total_width / (0.6 * [$box dx])))}]
  set rows [lrange $rows 0 [expr {$count - 1}]]
  if {[llength $rows] < $count} {
    error "pin cells: too few rows beside [$macro getName]"
  }
  set slots [lrepeat $count {}]
  set index 0
  foreach cell $cells {
    set slot [expr {$index % $count}]
    lset slots $slot [concat [lindex $slots $slot] [list $cell]]
    incr index
  }

  # each row from the west, then back from the east so that none runs past its end
  for {set slot 0} {$slot < $count} {incr slot} {
    set row [lindex $rows $slot 1]
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set places {}
    set next_free [$row_box xMin]
    foreach cell [lindex $slots $slot] {
      lassign $cell pin_x inst
      set width [[$inst getMaster] getWidth]
      set x [expr {max($pin_x - $width / 2, $next_free)}]
      set x [expr {[$row_box xMin] + $site * int(ceil(double($x - [$row_box xMin]) / $site))}]
      lappend places $x
      set next_free [expr {$x + $width}]
    }
    set limit [$row_box xMax]
    for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
      set inst [lindex $slots $slot $i 1]
      set x [expr {min([lindex $places $i], $limit - [[$inst getMaster] getWidth])}]
      set x [expr {[$row_box xMin] + $site * int(floor(double($x - [$row_box xMin]) / $site))}]
      if {$x < [$row_box xMin]} {
        error "pin cells: no room for [$inst getName] beside [$macro getName]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set captures $inst $macro
      }
      set limit $x
      incr fixed
    }
  }
  set far_row [[lindex $rows end 1] getBBox]
  dict set band_edge $macro [expr {$pins_on_top ? [$far_row yMax] : [$far_row yMin]}]
}
puts "pin cells: $fixed capture registers and tie cells fixed beside their macros"

# Logic that folds the read data of a channel's own two macros (the partial
# way select, byte parity and BIST compare) is fenced into the channel between
# the bands of pin cells, and nothing else may stand there. So the channel
# keeps its tracks for the wires of those two macros.
proc folds_into {inst members captures} {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL" || [dict exists $members $inst]} {
    return 0
  }
  set inside 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr inputs
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $members $source]} {
        incr inside
      } elseif {[dict exists $captures $source]} {
        return 0
      }
    }
  }
  return [expr {$inside >= 2 || ($inside == 1 && $inputs == 1)}]
}

set fences 0
foreach lower [dict keys $band_edge] {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set lower_box [$lower getBBox]
  foreach upper [dict keys $band_edge] {
    set upper_box [$upper getBBox]
    if {[$upper getOrient] ne "R0" || [$upper_box xMin] != [$lower_box xMin] ||
        [$upper_box yMin] <= [$lower_box yMax] ||
        [$upper_box yMin] - [$lower_box yMax] > round((max($::env(DATA_CHANNEL), $::env(TAG_CHANNEL)) + 1) * $dbu)} {
      continue
    }

    # the capture registers of both macros, then every cell that folds them, level by level
    set members [dict create]
    dict for {flop macro} $captures {
      if {$macro eq $lower || $macro eq $upper} {
        dict set members $flop 1
      }
    }
    set frontier [dict keys $members]
    set folded {}
    while {[llength $frontier] > 0} {
      set next {}
      foreach member $frontier {
        foreach iterm [$member getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[folds_into $inst $members $captures]} {
              dict set members $inst 1
              lappend next $inst
              lappend folded $inst
            }
          }
        }
      }
      set frontier $next
    }

    set name "channel_[incr fences]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$lower_box xMin] [dict get $band_edge $lower] [$lower_box xMax] [dict get $band_edge $upper]
    set group [odb::dbGroup_create $region $name]
    foreach inst $folded {
      $group addInst $inst
    }
    puts "pin cells: $name between [$lower getName] and [$upper getName] holds [llength $folded] cells"
  }
}
