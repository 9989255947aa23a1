source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set failures {}

# Every pattern of an object query in the constraints must match something,
# so the queries are wrapped while the constraints are read.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [original_COMMAND {*}$flags -quiet $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    set found [original_COMMAND {*}$args]
    if {[llength $patterns] == 0 && [llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# unconstrained endpoints and unclocked registers
check_setup -verbose > $reports/check_setup.rpt
set setup_report [open $reports/check_setup.rpt]
foreach line [split [read $setup_report] "\n"] {
  if {[regexp {There (?:is|are) ([0-9]+) (unconstrained endpoints?|unclocked register/latch pins?)} $line -> count what]} {
    lappend failures "$count $what"
  }
}
close $setup_report

# macros: placed, turned R0 or MX, inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros, not 12"
}
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} faults] ||
    ($faults ne "" && $faults != 0)} {
  lappend failures "placement faults: $faults"
}

# supplies: every supply pin on a net of its kind, and every net joined to the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "grid of $net: $message"
  }
}

# every shape of a memory supply pin takes a via up to the Metal5 straps
foreach net {VDD VSS} {
  set vias($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend vias($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set near($net) {}
    foreach via $vias($net) {
      lassign $via x0 y0 x1 y1
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend near($net) $via
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin [odb::Rect]
        $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $pin
        set joined 0
        foreach via $near($net) {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$pin xMax] && $x1 > [$pin xMin] && $y0 < [$pin yMax] && $y1 > [$pin yMin]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          lappend failures [format "supply pin %s/%s has a shape at %.2f %.2f without a strap" [$inst getName] \
            [[$iterm getMTerm] getName] [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]]
        }
      }
    }
  }
}

write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format end > $reports/placed_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > $reports/placed_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/placed_hold_ends.rpt

# memory paths on their own: the worst read and the worst path into each macro
set macro_report [open $reports/placed_macro_reads.rpt w]
puts $macro_report [format "%-20s %8s %-44s %8s %s" macro read capture input "from"]
foreach inst $macros {
  set read [find_timing_paths -through [get_pins "[$inst getName]/A_DOUT*"] -path_delay max -corner slow]
  set input [find_timing_paths -to [get_pins "[$inst getName]/A_*"] -path_delay max -corner slow]
  puts $macro_report [format "%-20s %8.3f %-44s %8.3f %s" [$inst getName] \
    [get_property $read slack] [get_full_name [get_property $read endpoint]] \
    [get_property $input slack] [get_full_name [get_property $input startpoint]]]
}
close $macro_report
report_checks -through [get_pins -quiet */A_DOUT*] -path_delay max -corner slow -group_path_count 4 \
  -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 > $reports/placed_macro_paths.rpt

# worst paths with the floorplan regions that they run between
set bounds [dict create]
foreach inst $macros {
  set wrapper [lindex [split [$inst getName] ./] 0]
  dict set bounds $wrapper [$inst getBBox]
}
set column_top 0
foreach wrapper [dict keys $bounds] {
  set column_top [expr {max($column_top, [[dict get $bounds $wrapper] yMax])}]
}
proc region {x y} {
  upvar bounds bounds column_top column_top
  if {$y > $column_top} {
    return "north band"
  }
  foreach {side low_data high_data low_tag high_tag} {west u_data1 u_data0 u_tag2 u_tag0 east u_data3 u_data2 u_tag3 u_tag1} {
    set low [dict get $bounds $low_data]
    if {$x >= [$low xMin] && $x <= [$low xMax]} {
      if {$y > [$low yMax] && $y < [[dict get $bounds $high_data] yMin]} {
        return "$side data channel"
      }
      if {$y > [[dict get $bounds $low_tag] yMax] && $y < [[dict get $bounds $high_tag] yMin]} {
        return "$side tag channel"
      }
      return "$side column"
    }
  }
  return "spine"
}
set worst_report [open $reports/placed_worst_paths.rpt w]
puts $worst_report [format "%8s  %-18s %-18s %6s %5s  %s -> %s" slack from to um cells startpoint endpoint]
set listed 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set places {}
  foreach pin [list $first $last] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
      set box [[lindex [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBPins] 0] getBBox]
    } elseif {[[[$term getInst] getMaster] isBlock]} {
      set box [$term getBBox]
    } else {
      set box [[$term getInst] getBBox]
    }
    lappend places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  # memory reads have their own report
  if {[string match */A_CLK [get_full_name $first]] || [string match */A_DOUT* [get_full_name $first]]} {
    continue
  }
  lassign $places x0 y0 x1 y1
  puts $worst_report [format "%8.3f  %-18s %-18s %6.0f %5d  %s -> %s" [get_property $path slack] \
    [region $x0 $y0] [region $x1 $y1] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] [expr {[llength $points] / 2}] \
    [get_full_name $first] [get_full_name $last]]
  if {[incr listed] == 30} {
    break
  }
}
close $worst_report

# summary
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/placed_summary.txt w]
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $summary [format "setup_wns_ns %.3f" [get_property $worst slack]]
puts $summary [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "placed_utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "failures %d" [llength $failures]]
close $summary

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "placed design checks passed"
