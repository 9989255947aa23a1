set out [lindex $argv 0]
set parameters {}
set sources {}
foreach word [lrange $argv 1 end] {
  if {[string match *=* $word]} {
    lappend parameters -parameter $word
  } else {
    lappend sources $word
  }
}

set_thread_count 4

source [file join [file dirname [info script]] libraries.tcl]
foreach file $slow_liberty {
  read_liberty $file
}
read_lef {*}$lef

# cells
# The platform bars the clock gates, the bus keeper and the double-drive
# reset flop. The gates that the wrappers place stay. Scan flops are barred
# too, because the scan swap after the floorplan expects plain flops.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Registers keep their RTL names and polarity, because the sign-off RTL check
# pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top vologda_l1d {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# Synthesis builds against a late cell derate of 15% where the SDC has 5%, so
# that placement finds room for the wires between the north band and the spine.
# Trials put the design's own limit near 30%, and this margin cost no area.
set_timing_derate -late 1.15 -cell_delay

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_netlist $out/vologda_l1d.v
