set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 straps along the rows, TopMetal1 straps across
# them and a ring on both. A Metal5 strap lies in the upper half of a row, clear
# of the rails; centred in the row, the grid builder finds rails it cannot join.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -spacing 36.0 -pitch 75.6 -offset 1.5 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# A via stack as wide as the TopMetal1 strap took 7 of the 15 upright tracks
# of Metal2 and Metal4 in every gcell column that it crossed, and global
# routing overflowed there. Two columns of cuts leave those tracks free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory supplies are upright Metal4 pins: VSS! over the full height, VDD!
# near the pin edge and VDDARRAY! over the rest, which on the 64x64 macro is
# only 18.9 um high. Each macro gets its own Metal5 strap offset, chosen so
# that a VDD strap runs along the middle of its VDDARRAY! band.
set strap_width 3.0
set strap_pitch 45.0
set strap_spacing 8.0

proc pin_bands {inst pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y0 [[$inst getBBox] yMin]
  set height [[$inst getMaster] getHeight]
  set bands {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      set low [$shape yMin]
      set high [$shape yMax]
      if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
      }
      lappend bands [list [expr {double($y0 + $low) / $dbu}] [expr {double($y0 + $high) / $dbu}]]
    }
  }
  return [lsort -unique -real -index 0 $bands]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set y0 [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set height [expr {double([[$inst getBBox] dy]) / $dbu}]
  set array_band [lindex [pin_bands $inst VDDARRAY!] 0]
  set centre [expr {([lindex $array_band 0] + [lindex $array_band 1]) / 2 - $y0}]
  set offset [format %.2f [expr {fmod($centre - $strap_width / 2, $strap_pitch)}]]

  # every supply band must hold a whole strap of its net
  set straps {}
  for {set y $offset} {$y + $strap_width <= $height} {set y [expr {$y + $strap_pitch}]} {
    lappend straps VDD [expr {$y0 + $y}]
    set vss [expr {$y + $strap_width + $strap_spacing}]
    if {$vss + $strap_width <= $height} {
      lappend straps VSS [expr {$y0 + $vss}]
    }
  }
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    foreach band [pin_bands $inst $pin] {
      set crossed 0
      foreach {strap_net y} $straps {
        if {$strap_net eq $net && $y >= [lindex $band 0] && $y + $strap_width <= [lindex $band 1]} {
          set crossed 1
        }
      }
      if {!$crossed} {
        error "pdn: no $net strap crosses $pin of $name at $band"
      }
    }
  }

  set grid "macro_[regsub -all {[^A-Za-z0-9]} $name _]"
  define_pdn_grid -name $grid -macro -instances "^[regsub -all {\W} $name {\\&}]\$" \
    -starts_with POWER -halo 0
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset $offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts [format "pdn: %-20s %s Metal5 offset %.2f um" $name [$inst getOrient] $offset]
}
