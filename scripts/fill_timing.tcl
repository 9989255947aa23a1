set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(FILL_CORNER)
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
read_def $::env(FILL_DEF)

# extraction, with the sign-off's via resistances
if {[info exists ::env(FILL_RULES)]} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FILL_RULES)
  write_spef $::env(FILL_SPEF)
  exit 0
}

# timing
set mode $::env(FILL_MODE)
set kind $::env(FILL_KIND)
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(FILL_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $::env(FILL_PATHS)
with_output_to_variable text [list report_worst_slack -$delay -digits 3]
if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+)} $text -> slack]} {
  puts "fill timing: $mode $corner $kind, no $check check found"
  exit 1
}
puts [format "fill timing: %s %s %s, %s worst slack %.3f ns" $mode $corner $kind $check $slack]
exit [expr {$slack < 0.0}]
