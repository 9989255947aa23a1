source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# round's changes, one leaf driver and its new cell a line
set changes {}
set file [open $::env(SKEW_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend changes {*}$line
  }
}
close $file
if {[llength $changes] == 0} {
  puts "skew eco: no change in $::env(SKEW_CHANGES)"
  exit 1
}

# router state of the routed design
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 $::env(FINAL_METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# Each leaf driver takes a cell of the same outline in its place, so no
# other cell moves and the fill stays as it is. The wires of its input and
# output nets end on the old pins and are routed again.
set rerouted {}
foreach {name cell} $changes {
  set inst [$block findInst $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "skew eco: no instance $name or cell $cell"
    exit 1
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    puts "skew eco: $cell differs in outline from [$old getName] at $name"
    exit 1
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  if {![$inst swapMaster $master]} {
    puts "skew eco: $name did not take $cell"
    exit 1
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  puts "skew eco: $name [$old getName] to $cell"
}
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/skew_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/skew_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
if {![design_is_routed]} {
  puts "skew eco: design has unrouted nets"
  exit 1
}
check_antennas -report_file $::env(REPORTS_DIR)/skew_antennas.log
puts "skew eco: [expr {[llength $changes] / 2}] cells changed, nets routed again: [lsort -unique $rerouted]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
