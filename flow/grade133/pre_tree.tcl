set grade_scripts [file dirname [info script]]
set block [ord::get_db_block]
source [file join $::env(FLOW_SCRIPTS) spares.tcl]
source [file join $grade_scripts macro_branch.tcl]
source [file join $::env(FLOW_SCRIPTS) clock_trunk.tcl]

# branch wires at the trunk's rule and layers
foreach net $::branch_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::trunk_nets $::branch_nets
source [file join $::env(PROJECT_DIR) tools trunk_routing.tcl]

# The clock gates take the clock from the net above their region's tap, the
# spine's and the columns' repeaters or the root for the north band, so
# that the deep branches behind them start a level earlier.
set gates 0
foreach region {band_west band_east spine column_west column_east} {
  set tap [$block findInst clock_trunk_$region]
  set above [[[$tap findITerm A] getNet] getName]
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      $iterm disconnect
      $iterm connect [$block findNet $above]
      incr gates
    }
  }
}
puts "clock trunk: $gates clock gates on the nets above their taps"
