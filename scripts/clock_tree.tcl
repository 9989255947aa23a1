set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# targets of this corner
set window [expr {[info exists ::env(CLOCK_MACRO_WINDOW)] ? [string trim $::env(CLOCK_MACRO_WINDOW)] : ""}]
set figures {insertion CLOCK_INSERTION_TARGET skew CLOCK_SKEW_TARGET}
if {$window eq ""} {
  lappend figures offset CLOCK_MACRO_OFFSET_TARGET
}
set target {}
foreach {figure variable} $figures {
  set values [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {[catch {dict get $values $corner} value] || ![string is double -strict $value]} {
    puts "clock tree: $corner $mode, no $figure target for $corner in $variable"
    exit 1
  }
  dict set target $figure $value
}

# The window's bounds are matched as plain decimals, because string is
# double also takes NaN, which no comparison fails.
if {$window ne ""} {
  set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)$}
  set bounds {}
  if {[string is list $window]} {
    foreach {name low high} $window {
      if {$name ni {slow typ fast} || [dict exists $bounds $name]
          || ![regexp $number $low] || ![regexp $number $high] || [scan $low %f] > [scan $high %f]} {
        break
      }
      dict set bounds $name [list [scan $low %f] [scan $high %f]]
    }
  }
  if {[dict size $bounds] != 3 || [llength $window] != 9} {
    puts "clock tree: $corner $mode, CLOCK_MACRO_WINDOW \"$window\" is not \"slow MIN MAX typ MIN MAX fast MIN MAX\" with MIN <= MAX in ns"
    exit 1
  }
  lassign [dict get $bounds $corner] lead_min lead_max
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
# every register's arrival with its leaf, for the records and the skew stage
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
  set file [open $::env(CLOCK_ARRIVALS) w]
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {![dict exists $register_clock $instance]} {
      continue
    }
    set clock [dict get $register_clock $instance]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "clock tree: no single driver of the clock net at $instance"
      exit 1
    }
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts $file [format "%s %s %.6f %s %s %s %d" $clock $instance [dict get $sinks $clock registers $instance] \
      [get_full_name $net] [get_full_name [$driver instance]] [get_property [$driver instance] ref_name] $loads]
  }
  close $file
}

foreach macro $macros {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins [get_full_name $macro]/$name]
    lassign [arrival $pin] clock time
    dict set sinks $clock macros [get_full_name $pin] $time
  }
}

# insertion delay and skew of each clock
# A window is given where the macros are clocked on a branch of their own
# ahead of the registers. Their pins are then left out of the insertion
# delay and skew, and their lead is judged against the window instead.
set over {}
foreach clock {clk reg_clk} {
  set registers [expr {[dict exists $sinks $clock registers] ? [dict get $sinks $clock registers] : {}}]
  set macro_pins [expr {[dict exists $sinks $clock macros] ? [dict get $sinks $clock macros] : {}}]
  if {$window eq ""} {
    set times [dict merge $registers $macro_pins]
  } else {
    set times $registers
  }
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
  if {$window eq ""} {
    set counted [format "%d register and %d macro sinks" [dict size $registers] [dict size $macro_pins]]
  } else {
    set counted [format "%d register sinks, %d macro sinks left out" [dict size $registers] [dict size $macro_pins]]
  }
  puts [format "clock tree: %s %s %s, %s, earliest %.3f ns (%s), latest %.3f ns (%s), skew %.3f ns, %s, %s" \
    $corner $mode $clock $counted $earliest $earliest_at $latest $latest_at $skew $targets $verdict]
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

  # leads on the register means
  if {$window ne ""} {
    lassign [arrival [get_pins $macro/A_BIST_CLK]] bist_clock bist_time
    if {$bist_clock ne $clock} {
      puts "clock tree: macro $macro, A_BIST_CLK on $bist_clock and A_CLK on $clock"
      exit 1
    }
    set leads {}
    foreach {pin time} [list A_CLK $macro_time A_BIST_CLK $bist_time] {
      foreach {side mean_time} [list driving $driver_mean capturing $capture_mean] {
        dict set leads "$macro/$pin to its $side registers" [expr {$mean_time - $time}]
      }
    }
    lassign [dict values $leads] driver_lead capture_lead bist_driver_lead bist_capture_lead
    puts [format "clock tree: macro %s %s %s, A_CLK %.3f ns, A_BIST_CLK %.3f ns, %d driving registers at %.3f ns (lead %+.3f ns, A_BIST_CLK %+.3f ns), %d capturing registers at %.3f ns (lead %+.3f ns, A_BIST_CLK %+.3f ns)" \
      $macro $corner $mode $macro_time $bist_time [dict size $drivers] $driver_mean $driver_lead $bist_driver_lead \
      [dict size $captures] $capture_mean $capture_lead $bist_capture_lead]
    dict for {lead_at lead} $leads {
      if {![info exists smallest] || $lead < $smallest} {
        set smallest $lead
        set smallest_at $lead_at
      }
      if {![info exists greatest] || $lead > $greatest} {
        set greatest $lead
        set greatest_at $lead_at
      }
    }
    continue
  }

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
if {$window eq ""} {
  if {abs($largest) > [dict get $target offset]} {
    lappend over "macro offset"
    set verdict over
  }
  puts [format "clock tree: %s %s macro offset, largest %+.3f ns (%s), target %.3f ns, %s" \
    $corner $mode $largest $largest_at [dict get $target offset] $verdict]
} else {
  if {$smallest < $lead_min || $greatest > $lead_max} {
    lappend over "macro offset"
    set verdict over
  }
  puts [format "clock tree: %s %s macro offset, smallest lead %+.3f ns (%s), largest lead %+.3f ns (%s), window %+.3f to %+.3f ns, %s" \
    $corner $mode $smallest $smallest_at $greatest $greatest_at $lead_min $lead_max $verdict]
}

if {[llength $over] > 0} {
  puts "clock tree: $corner $mode fail on [join $over {, }]"
  exit 1
}
puts "clock tree: $corner $mode pass"
exit 0
