set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

# The memories have no fast view at -40 C, so the fast corner pairs the
# cells' 1.32 V, -40 C Liberty with the memories' 1.32 V, -55 C one, as the
# layout flow does.
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_corner {corner} {
  global platform sram cell_views memory_views
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach size {512x64 512x16 64x64} {
    read_liberty -corner $corner $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $memory_views $corner].lib
  }
}

switch $view {
  abstract {
    read_db $::env(HANDOFF_ODB)

    write_abstract_lef -bloat_occupied_layers $output

    # TopMetal2 is obstructed wherever the block draws fill, which is all of
    # it but the corridor of the chip's supply lines.
    set channel [open $::env(HANDOFF_LINES)]
    set corridor {}
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "corridor"} {
        set corridor [lrange $line 1 2]
      }
    }
    close $channel
    if {[llength $corridor] != 2} {
      error "no corridor in $::env(HANDOFF_LINES)"
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set obstruction [format "    LAYER TopMetal2 ;\n     RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;\n" \
      $width [lindex $corridor 0] [lindex $corridor 1] $width $height]
    set channel [open $output]
    set text [read $channel]
    close $channel
    if {![regsub {(\n  OBS\n(?:    LAYER [^\n]*\n(?:     RECT [^\n]*\n)+)+)} $text "\\1$obstruction" text]} {
      error "the abstract has no obstructions"
    }
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel

    # fill, decap, antenna diodes and taps carry no function
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
          lappend physical [$master getName]
        }
      }
    }
    puts "netlist without [join $physical {, }]"
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  }

  timing {
    # One corner a session. With several corners loaded the fast model took
    # the slow corner's minimum period, and a slow clock-to-output in the fast
    # model would hide hold misses at the chip level.
    set corner $::env(HANDOFF_CORNER)
    define_corners $corner
    read_corner $corner
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)

    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    write_timing_model -corner $corner -library_name vologda_l1d_[dict get $cell_views $corner] \
      -cell_name vologda_l1d $output
  }

  constraints {
    # The reference pin of each port budget is the register nearest the mean
    # clock arrival at every corner, so all three are loaded.
    define_corners slow typ fast
    foreach corner {slow typ fast} {
      read_corner $corner
    }
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)

    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    write_sdc $output

    # Drivers come out with the first corner's library named, which a session
    # at another corner lacks, so the name is taken out.
    set channel [open $output]
    set text [read $channel]
    close $channel
    regsub -all {(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
  }

  default {
    error "unknown view $view"
  }
}
