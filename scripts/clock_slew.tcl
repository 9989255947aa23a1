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

# The limit is the one that the mode's constraints set on clock paths, read
# in the order of the files, through the files that they source from beside
# them, so that the last setting holds. A mode without one is only measured.
proc clock_path_limit {file limit} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^\]]+)\]} $line -> parts]} {
      set limit [clock_path_limit [file join [file dirname $file] {*}$parts] $limit]
    } elseif {[string match "*set_max_transition*-clock_path*" $line] &&
        [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9][0-9.eE+-]*)} $line -> value]} {
      set limit $value
    }
  }
  return $limit
}
set limit [clock_path_limit $sdc_file ""]

# every pin that the clock network reaches: buffers, gates, muxes and clock pins
set worst 0.0
set worst_pin ""
set over 0
set over_pins {}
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
    lappend over_pins [list [get_full_name $pin] $slew]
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
puts [format "clock slew: %s %s, %d pins, worst %.4f ns at %s, limit %.3f ns, %d over" \
  $mode $corner $count $worst $worst_pin $limit $over]
# the worst pins over the limit, at most twenty
foreach item [lrange [lsort -real -decreasing -index 1 $over_pins] 0 19] {
  lassign $item name slew
  puts [format "clock slew over: %s %s %s %.4f ns" $mode $corner $name $slew]
}
if {$over > 20} {
  puts [format "clock slew over: %s %s and %d more pins" $mode $corner [expr {$over - 20}]]
}
exit [expr {$over > 0}]
