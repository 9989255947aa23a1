set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc empty_row_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {$rows - $cells}]
}

# The kit's Liberty gives decap cells no capacitance, so each cell counts
# 1 fF per um2 and the target is a share of the empty row area.
set empty [empty_row_area]
set cells {}
foreach name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  lappend cells $name [expr {1e-3 * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap [expr {1e-3 * $::env(DECAP_SHARE) * $empty}] -cells $cells -net VDD
global_connect

set decap 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $::env(DECAP_CELLS) [$master getName]] >= 0} {
    set decap [expr {$decap + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set record [open $::env(REPORTS_DIR)/decap.txt w]
puts $record [format "empty_row_area_um2 %.1f" $empty]
puts $record [format "decap_area_um2 %.1f" $decap]
puts $record [format "decap_share_pct %.2f" [expr {100.0 * $decap / $empty}]]
close $record
puts [format "decap: %.1f of %.1f um2 of empty row sites (%.1f%%)" $decap $empty [expr {100.0 * $decap / $empty}]]
