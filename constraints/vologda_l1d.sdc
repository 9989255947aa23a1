source /opt/signoff/sdc.tcl

# The layout flow reads this file without a mode. It then times the func
# periods with every test pin free, so that shift paths are repaired too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# The clk period of func and mbist, which a speed grade sets before it reads
# this file.
if {![info exists clk_grade_period]} {
  set clk_grade_period 8.333
}

# periods and port budgets, every port at half its period in shift
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set reg_clk_period 40.0
  set core_delay 20.0
  set axi_delay 20.0
} else {
  set clk_period $clk_grade_period
  set reg_clk_period 33.333
  set core_delay 3.3
  set axi_delay 4.6
}

# test pins of each mode
set mode_pins [dict get {
  func {test_mode 0 scan_en 0 mbist_en 0}
  shift {test_mode 1 scan_en 1 mbist_en 0}
  mbist {test_mode 0 scan_en 0 mbist_en 1}
  flow {}
} $sdc_mode]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# slew limits
# Data pins are held to the memories' own input limit, and clock pins to the
# limit that keeps clock edges at the typical corner under 0.15 ns. The
# specification derives both.
set_max_transition 0.6 -data_path [get_clocks {clk reg_clk}]
set_max_transition 0.2 -clock_path [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The test pins are static within a mode. Each mode holds them at its own
# values (test_mode bypasses the reset synchronizers, scan_en opens the clock
# gates and selects the scan inputs, mbist_en starts the march at reset).
dict for {port value} $mode_pins {
  set_case_analysis $value [get_ports $port]
}

# loads and drivers
set core_outputs [get_ports -filter "direction == output" core_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set test_outputs [get_ports {mbist_done mbist_fail scan_out[*]}]
set_load 0.020 $core_outputs
set_load 0.050 $axi_outputs
set_load 0.020 $reg_outputs
set_load 0.020 $test_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# core port
set core_inputs [get_ports -filter "direction == input" core_*]
set_input_delay {*}$clk_mean -max $core_delay $core_inputs
set_input_delay {*}$clk_mean -min 0.0 $core_inputs
set_output_delay {*}$clk_mean -max $core_delay $core_outputs
set_output_delay {*}$clk_mean -min 0.0 $core_outputs

# axi master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$clk_mean -max $axi_delay $axi_inputs
set_input_delay {*}$clk_mean -min 0.0 $axi_inputs
set_output_delay {*}$clk_mean -max $axi_delay $axi_outputs
set_output_delay {*}$clk_mean -min 0.0 $axi_outputs

# register port
set reg_delay [expr {0.5 * $reg_clk_period}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_mean -max $reg_delay $reg_inputs
set_input_delay {*}$reg_clk_mean -min 0.0 $reg_inputs
set_output_delay {*}$reg_clk_mean -max $reg_delay $reg_outputs
set_output_delay {*}$reg_clk_mean -min 0.0 $reg_outputs

# test port, with scan chain 7 on reg_clk and the others on clk
set test_delay [expr {0.5 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_clk_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_mean -max $test_delay $test_inputs
set_input_delay {*}$clk_mean -min 0.0 $test_inputs
set_output_delay {*}$clk_mean -max $test_delay $test_clk_outputs
set_output_delay {*}$clk_mean -min 0.0 $test_clk_outputs
set_input_delay {*}$reg_clk_mean -max $reg_delay [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_mean -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_mean -max $reg_delay [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_mean -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]

# Both resets are asserted asynchronously and released through two-flop
# synchronizers, and test_mode takes them straight to every flop. A bound of
# one clk period keeps the reset tree short without a clock relation.
set_max_delay $clk_grade_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossings
# clk and reg_clk are asynchronous. Every crossing ends in a synchronizer or
# carries data that the handshake holds still, so it is bounded by one clk
# period and has no hold check.
set_max_delay $clk_grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
