set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "macros: no macro inside $wrapper"
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orient} {
  set x [expr {0.48 * ceil($x / 0.48 - 1e-6)}]
  set y [expr {0.42 * ceil($y / 0.42 - 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [expr {double([$box yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# One column of a way pair, from the south edge up. Every pin edge faces a
# channel or, for the parity pair, the north band.
proc place_column {side x y data_low data_high tag_low tag_high parity_pair} {
  set data_low [find_macro $data_low]
  set width [lindex [size_um $data_low] 0]
  if {$side eq "east"} {
    set x [expr {0.48 * floor(($x - $width) / 0.48 + 1e-6)}]
  }

  set y [expr {$y + $::env(SOUTH_STRIP)}]
  set top [put_macro $data_low $x $y MX]
  set y [expr {$top + $::env(DATA_CHANNEL)}]
  set top [put_macro [find_macro $data_high] $x $y R0]

  set y [expr {$top + $::env(MACRO_GAP)}]
  set top [put_macro [find_macro $tag_low] $x $y MX]
  set y [expr {$top + $::env(TAG_CHANNEL)}]
  set top [put_macro [find_macro $tag_high] $x $y R0]

  # parity pair on the spine side of the column
  set y [expr {$top + $::env(MACRO_GAP)}]
  set parity [lmap wrapper $parity_pair {find_macro $wrapper}]
  set parity_width [lindex [size_um [lindex $parity 0]] 0]
  set pair_width [expr {2 * $parity_width + $::env(PAIR_GAP)}]
  if {$side eq "west"} {
    set px [expr {$x + $width - $pair_width}]
  } else {
    set px $x
  }
  foreach inst $parity {
    put_macro $inst $px $y MX
    set px [expr {$px + $parity_width + $::env(PAIR_GAP)}]
  }
}

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
place_column west $core_x0 $core_y0 u_data1 u_data0 u_tag2 u_tag0 {u_parity0 u_parity1}
place_column east $core_x1 $core_y0 u_data3 u_data2 u_tag3 u_tag1 {u_parity2 u_parity3}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-20s %-32s %s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
