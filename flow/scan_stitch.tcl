set block [ord::get_db_block]
set scan_cells [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# scan flops by clock, with their placed centres
set flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set box [$inst getBBox]
  dict lappend flops [get_full_name $clocks] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {block iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

# Remove whatever drove a tied scan output, back to the tie cell.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        return
      }
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        free_output $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# a flop whose reset pin is tied high has no reset
proc ends_chain {flop} {
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$flop getName]]} {
    return 0
  }
  set reset [[$flop findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    return 0
  }
  foreach iterm [$reset getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 0
    }
  }
  return 1
}

proc put_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each chain takes a horizontal band of its clock's flops, runs east along the
# lower half of the band and comes back west along the upper half, so both
# ends lie near the scan pins on the west edge.
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock count} $::env(SCAN_CHAINS) {
  set sorted [lsort -integer -index 2 [dict get $flops $clock]]
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $sorted [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    set order [lmap item $order {lindex $item 0}]

    # The scan output comes from the last flop with a reset that is not a
    # synchronizer's first stage, so it is known as soon as reset acts and
    # never carries a metastable value.
    set last [lindex [lsearch -all -exact [lmap flop $order {ends_chain $flop}] 1] end]
    if {$last eq ""} {
      error "scan: chain $chain has no reset flop to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first [lindex $order 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm X] connect [odb::dbNet_create $block "scan_in_$chain\_buffered"]
    [$first findITerm SCD] connect [[$buffer findITerm X] getNet]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    put_near $buffer [[$block getCoreArea] xMin] [$pin_box yMin]

    set previous $first
    foreach flop [lrange $order 1 end] {
      [$flop findITerm SCD] connect [net_of $block [$previous findITerm Q] "scan_$chain\_[$previous getName]"]
      set previous $flop
    }

    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    free_output $scan_out
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [net_of $block [$previous findITerm Q] "scan_$chain\_[$previous getName]"]
    [$buffer findITerm X] connect $scan_out
    set box [$previous getBBox]
    put_near $buffer [$box xMin] [$box yMin]

    puts $report [format "chain %d %s %d %s %s" $chain $clock [llength $order] [$first getName] [$previous getName]]
    incr chain
  }
}
close $report
global_connect
puts "scan: $chain chains stitched"
