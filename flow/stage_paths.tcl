source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
set mode $::env(STAGE_MODE)
set work $::env(STAGE_WORK)
file mkdir $work

# Before the tree the clocks are ideal, and a planned macro lead can be
# set as a negative latency at the macros' clock pins.
set built [expr {![string match 3_* [file tail $::env(STAGE_ODB)]]}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc [file join $::env(STAGE_SDC_DIR) $mode.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
# A routed database is timed on the sign-off's extraction of each corner.
if {[info exists ::env(STAGE_SPEF_DIR)] && $::env(STAGE_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(STAGE_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(STAGE_SPEF_DIR)/fast_1p32V_m40C.spef
} elseif {[string match *grt* $::env(STAGE_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 12} {
  puts "stage paths: [llength $macros] macros found, not 12"
  exit 1
}
set lead [expr {[info exists ::env(STAGE_MACRO_LEAD)] ? $::env(STAGE_MACRO_LEAD) : 0.0}]
if {!$built && $lead != 0.0} {
  set_clock_latency [expr {-$lead}] [get_pins -of_objects $macros -filter "name =~ A_CLK || name =~ A_BIST_CLK"]
}

# pins of each stage
set prefix [expr {$mode eq "mbist" ? "A_BIST_" : "A_"}]
set macro_inputs {}
foreach name {ADDR DIN BM MEN WEN REN} {
  lappend macro_inputs {*}[get_pins -of_objects $macros -filter "name =~ $prefix$name*"]
}
set macro_outputs [get_pins -of_objects $macros -filter "name =~ A_DOUT*"]
set captures [get_cells -of_objects [get_fanout -from $macro_outputs -flat -endpoints_only -trace_arcs enabled]]
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set stages [list \
  L1 [list -to $macro_inputs] \
  L2 [list -from $macros -to $captures] \
  L3 [list -from $captures] \
  core_in [list -from $core_inputs] \
  core_out [list -to $core_outputs] \
  axi_in [list -from $axi_inputs] \
  axi_out [list -to $axi_outputs] \
  reg_in [list -from $reg_inputs] \
  reg_out [list -to $reg_outputs] \
  clk_to_reg_clk [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  reg_clk_to_clk [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  all {}]

set report [open $work/${mode}_paths.rpt w]
foreach {stage selection} $stages {
  foreach delay {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts [format "stage paths: %s %s %s, no path" $mode $stage $delay]
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts [format "stage paths: %s %-14s %s slack %+.3f ns, %s to %s" $mode $stage $delay $slack $start $end]
    puts $report "### $mode $stage $delay"
    close $report
    report_checks {*}$selection -path_delay $delay -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $work/${mode}_paths.rpt
    set report [open $work/${mode}_paths.rpt a]
  }
}
close $report
