set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]

# cell and macro area after the scan swap
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# core at the starting utilization and aspect ratio, on the site and row grid
# A grade of a released outline gives its core size in CORE_SIZE instead.
set site_width 0.48
set row_height 3.78
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $scan_area + $macro_area) * 100.0 / $::env(START_UTILIZATION)}]
  set core_width [expr {$site_width * round(sqrt($core_area * $::env(CORE_WIDTH_TO_HEIGHT)) / $site_width)}]
  set core_height [expr {$row_height * round($core_width / $::env(CORE_WIDTH_TO_HEIGHT) / $row_height)}]
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
set record [open $::env(REPORTS_DIR)/outline.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "scan_area_um2 %.1f" $scan_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_um %.2f %.2f" $core_width $core_height]
puts $record [format "die_um %.2f %.2f" $die_width $die_height]
puts $record [format "starting_utilization_pct %.2f" $utilization]
close $record
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $utilization]
