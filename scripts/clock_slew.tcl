set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 512x16 64x64} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach size {512x64 512x16 64x64} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
set sdc_file [file join $::env(CLOCK_SDC_DIR) $mode.sdc]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The limit is the one that the mode's constraints set on clock paths. A mode
# without one is only measured.
set limit ""
foreach file [concat [list $sdc_file] [glob -nocomplain [file join [file dirname $sdc_file] *.sdc]]] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*set_max_transition*-clock_path*" $line] &&
        [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9][0-9.eE+-]*)} $line -> value]} {
      set limit $value
    }
  }
  close $channel
  if {$file eq $sdc_file && $limit ne ""} {
    break
  }
}

# every pin that the clock network reaches: buffers, gates, muxes and clock pins
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
  }
}
if {$count == 0} {
  puts "clock slew: $mode $corner has no clock pins"
  exit 1
}
if {$limit eq ""} {
  puts [format "clock slew: %s %s, %d pins, worst %.3f ns at %s, no clock-path limit in the constraints" \
    $mode $corner $count $worst $worst_pin]
  exit 0
}
puts [format "clock slew: %s %s, %d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  $mode $corner $count $worst $worst_pin $limit $over]
exit [expr {$over > 0}]
