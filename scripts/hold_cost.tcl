set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode $::env(HOLD_MODE)
set aim [expr {[info exists ::env(HOLD_SETUP_AIM)] ? [string trim $::env(HOLD_SETUP_AIM)] : ""}]
if {![string is double -strict $aim]} {
  puts "hold cost: $mode slow, no setup aim in HOLD_SETUP_AIM"
  exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 512x16 64x64} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 512x16 64x64} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(HOLD_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# setup slack at the output of every hold cell
set cells [get_cells hold*]
if {[llength $cells] == 0} {
  puts "hold cost: $mode slow, no hold cells found"
  exit 1
}
set delay_cells 0
set slacks {}
set unconstrained 0
foreach cell $cells {
  if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
    incr delay_cells
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    puts "hold cost: [get_full_name $cell] has [llength $outputs] outputs"
    exit 1
  }
  set slack [get_property [lindex $outputs 0] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr unconstrained
    continue
  }
  lappend slacks [get_full_name $cell] $slack
}
if {[llength $slacks] == 0} {
  puts "hold cost: $mode slow, no hold cell lies on a timed path"
  exit 1
}

set ranked [lsort -real -stride 2 -index 1 $slacks]
lassign [lrange $ranked 0 1] worst_cell worst
set below {}
foreach {name slack} $ranked {
  if {$slack >= $aim} {
    break
  }
  lappend below $name $slack
}
puts [format "hold cost: %s slow, %d hold cells (%d sg13g2_dlygate, %d other), %d on no timed path, worst setup slack %+.3f ns at %s (%s), aim %+.3f ns, %d below the aim" \
  $mode [llength $cells] $delay_cells [expr {[llength $cells] - $delay_cells}] $unconstrained \
  $worst $worst_cell [get_property [get_cells $worst_cell] ref_name] $aim [expr {[llength $below] / 2}]]

# the worst few below the aim
foreach {name slack} [lrange $below 0 19] {
  puts [format "hold cost: %s below the aim, %s (%s) at %+.3f ns" $mode $name [get_property [get_cells $name] ref_name] $slack]
}
if {[llength $below] > 20} {
  puts "hold cost: $mode and [expr {[llength $below] / 2 - 10}] more below the aim"
}
exit [expr {[llength $below] > 0}]
