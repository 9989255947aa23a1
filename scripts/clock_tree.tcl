set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# targets of this corner
set target {}
foreach {figure variable} {insertion CLOCK_INSERTION_TARGET skew CLOCK_SKEW_TARGET offset CLOCK_MACRO_OFFSET_TARGET} {
  set values [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {[catch {dict get $values $corner} value] || ![string is double -strict $value]} {
    puts "clock tree: $corner $mode, no $figure target for $corner in $variable"
    exit 1
  }
  dict set target $figure $value
}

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
read_sdc [file join $::env(CLOCK_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# The constraints' 5% derates are set back to 1.0 and the uncertainty to
# zero, so that the arrivals are those of the tree as built.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set_clock_uncertainty 0.0 [all_clocks]

# Both clocks rise at 0 and the tree does not invert, so the late arrival of
# a rise at a sink is its insertion delay.
proc arrival {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set time [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $time] || abs($time) > 1e6} {
    puts "clock tree: no single clock arrival at [get_full_name $pin] (clocks: $clocks)"
    exit 1
  }
  return [list [lindex $clocks 0] $time]
}

# sinks: register clock pins, then macro clock pins
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_names [lmap macro $macros {get_full_name $macro}]
if {[llength $macros] == 0} {
  puts "clock tree: $corner $mode, no macros found"
  exit 1
}
set sinks {}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {$instance in $macro_names} {
    continue
  }
  lassign [arrival $pin] clock time
  dict set sinks $clock registers $instance $time
  dict set register_clock $instance $clock
}
foreach macro $macros {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins [get_full_name $macro]/$name]
    lassign [arrival $pin] clock time
    dict set sinks $clock macros [get_full_name $pin] $time
  }
}

# insertion delay and skew of each clock
set over {}
foreach clock {clk reg_clk} {
  set registers [expr {[dict exists $sinks $clock registers] ? [dict get $sinks $clock registers] : {}}]
  set macro_pins [expr {[dict exists $sinks $clock macros] ? [dict get $sinks $clock macros] : {}}]
  set times [dict merge $registers $macro_pins]
  if {[dict size $times] == 0} {
    puts "clock tree: $corner $mode $clock has no sinks"
    exit 1
  }
  set ranked [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $ranked 0 1] earliest_at earliest
  lassign [lrange $ranked end-1 end] latest_at latest
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$clock eq "clk" && $latest > [dict get $target insertion]} {
    lappend over "$clock insertion"
    set verdict over
  }
  if {$skew > [dict get $target skew]} {
    lappend over "$clock skew"
    set verdict over
  }
  if {$clock eq "clk"} {
    set targets [format "insertion target %.3f ns, skew target %.3f ns" \
      [dict get $target insertion] [dict get $target skew]]
  } else {
    set targets [format "skew target %.3f ns" [dict get $target skew]]
  }
  puts [format "clock tree: %s %s %s, %d register and %d macro sinks, earliest %.3f ns (%s), latest %.3f ns (%s), skew %.3f ns, %s, %s" \
    $corner $mode $clock [dict size $registers] [dict size $macro_pins] $earliest $earliest_at $latest $latest_at \
    $skew $targets $verdict]
}

# Registers are found through the enabled timing arcs of the mode, which
# stop at register pins and at the mode's constant pins. Registers of the
# other clock are left out.
proc clock_registers {pins clock} {
  global register_clock sinks
  set found {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_clock $instance] && [dict get $register_clock $instance] eq $clock} {
      dict set found $instance [dict get $sinks $clock registers $instance]
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set largest 0.0
set largest_at ""
foreach macro $macro_names {
  lassign [arrival [get_pins $macro/A_CLK]] clock macro_time
  set inputs {}
  foreach prefix {A_ A_BIST_} {
    foreach name {ADDR DIN BM MEN WEN REN} {
      lappend inputs {*}[get_pins $macro/$prefix$name*]
    }
  }
  set drivers [clock_registers [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] $clock]
  set outputs [get_pins $macro/A_DOUT*]
  set captures [clock_registers [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] $clock]
  if {[dict size $drivers] == 0 || [dict size $captures] == 0} {
    puts [format "clock tree: macro %s, %d driving and %d capturing registers on %s found" \
      $macro [dict size $drivers] [dict size $captures] $clock]
    exit 1
  }
  set driver_mean [mean [dict values $drivers]]
  set capture_mean [mean [dict values $captures]]
  # an offset is the macro's arrival less the mean
  set driver_offset [expr {$macro_time - $driver_mean}]
  set capture_offset [expr {$macro_time - $capture_mean}]
  puts [format "clock tree: macro %s %s %s, A_CLK %.3f ns, %d driving registers at %.3f ns (offset %+.3f ns), %d capturing registers at %.3f ns (offset %+.3f ns)" \
    $macro $corner $mode $macro_time [dict size $drivers] $driver_mean $driver_offset \
    [dict size $captures] $capture_mean $capture_offset]
  foreach {offset side} [list $driver_offset driving $capture_offset capturing] {
    if {abs($offset) > abs($largest) || $largest_at eq ""} {
      set largest $offset
      set largest_at "$macro to its $side registers"
    }
  }
}

set verdict pass
if {abs($largest) > [dict get $target offset]} {
  lappend over "macro offset"
  set verdict over
}
puts [format "clock tree: %s %s macro offset, largest %+.3f ns (%s), target %.3f ns, %s" \
  $corner $mode $largest $largest_at [dict get $target offset] $verdict]

if {[llength $over] > 0} {
  puts "clock tree: $corner $mode fail on [join $over {, }]"
  exit 1
}
puts "clock tree: $corner $mode pass"
exit 0
