source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

global_route -congestion_report_file $reports/trial_congestion.rpt -allow_congestion -verbose

# Channel use: nets whose Metal3 or Metal5 guides cross the channel at its
# mouth on the spine, against the tracks that global routing leaves there.
set adjustment [dict create Metal3 0.5 Metal5 0.15]
set track_pitch 0.42
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set channels {}
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set lower_box [$lower getBBox]
  foreach upper $macros {
    set upper_box [$upper getBBox]
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    if {[$upper getOrient] eq "R0" && [$upper_box xMin] == [$lower_box xMin] && $gap > 0 &&
        $gap <= round((max($::env(DATA_CHANNEL), $::env(TAG_CHANNEL)) + 1) * $dbu)} {
      if {[$lower_box xMax] < $centre} {
        set mouth [expr {[$lower_box xMax] - 1}]
      } else {
        set mouth [expr {[$lower_box xMin] + 1}]
      }
      lappend channels [list "[$lower getName] [$upper getName]" $mouth [$lower_box yMax] [$upper_box yMin] \
        [$lower_box xMin] [$lower_box xMax]]
    }
  }
}

set record [open $reports/trial_channels.txt w]
set listing [open $reports/trial_channel_nets.txt w]
puts $record [format "%-40s %6s %6s %6s %6s %6s %6s" channel height_um tracks leaving metal3 metal5 use_pct]
foreach channel $channels {
  lassign $channel name mouth y0 y1 x0 x1
  set crossing [dict create Metal3 0 Metal5 0]
  set leaving 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }

    # nets with pins both in the channel, memory pins on its edges included, and outside it
    set inside 0
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [$inst getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y >= $y0 - $dbu && $y <= $y1 + $dbu} {
        set inside 1
      } else {
        set outside 1
      }
    }
    if {$inside && $outside} {
      incr leaving
    }

    set seen {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      if {[dict exists $crossing $layer] && $layer ni $seen &&
          [$box xMin] <= $mouth && [$box xMax] >= $mouth && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict incr crossing $layer
        lappend seen $layer
      }
    }
    if {[llength $seen] > 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      puts $listing "$name | [$net getName] | $seen | $driver"
    }
  }
  set height [expr {double($y1 - $y0) / $dbu}]
  set tracks 0.0
  foreach layer {Metal3 Metal5} {
    set tracks [expr {$tracks + floor($height / $track_pitch) * (1 - [dict get $adjustment $layer])}]
  }
  set used [expr {[dict get $crossing Metal3] + [dict get $crossing Metal5]}]
  puts $record [format "%-40s %6.1f %6.0f %6d %6d %6d %6.1f" $name $height $tracks $leaving \
    [dict get $crossing Metal3] [dict get $crossing Metal5] [expr {100.0 * $used / $tracks}]]
}
close $record
close $listing

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end > $reports/trial_route_setup_ends.rpt
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts [format "trial route: worst setup slack %.3f ns" [get_property $worst slack]]
