read_db $::env(ECO_START)
source $::env(ECO_NETS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "eco connect: $message"
  exit 1
}

# a register by its RTL name, as synthesis names its flop
proc find_register {name} {
  set prefix "[string map {\[ \\\[ \] \\\]} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name has [llength $found] flops"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driving cell"
}

# anchors of the load pipeline and the recovery controller
set response [find_register {u_load_pipe.rsp_error}]
lassign $eco_found(read_term) term_cell term_pin term_net
set term [[ord::get_db_block] findInst $term_cell]
if {$term eq "NULL" || [[pin_net $term $term_pin] getName] ne $term_net} {
  fail "the read term $eco_found(read_term) is not in the database"
}

# spare groups, by the name that the spare script gives them
array set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_\d+$} [$inst getName] -> row column]} {
    lappend groups(${row}_$column) $inst
  }
}

set used {}
proc take {group master} {
  global groups used
  foreach inst $groups($group) {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $used $inst] < 0} {
      lappend used $inst
      $inst setDoNotTouch 0
      return $inst
    }
  }
  fail "group $group has no free $master"
}

proc nearest_group {anchor masters} {
  global groups
  set best ""
  foreach group [array names groups] {
    set have [lmap inst $groups($group) {[$inst getMaster] getName}]
    set ok 1
    foreach master $masters {
      if {[lsearch -exact $have $master] < 0} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    set far [distance $anchor [lindex $groups($group) 0]]
    if {$best eq "" || $far < [lindex $best 1]} {
      set best [list $group $far]
    }
  }
  if {$best eq ""} {
    fail "no spare group near [$anchor getName]"
  }
  return [lindex $best 0]
}

set flag_group [nearest_group $response {sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_inv_1}]
set read_group [nearest_group $term {sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_buf_2}]
if {$flag_group eq $read_group} {
  fail "the flag and the read term share group $flag_group"
}

set flag [take $flag_group sg13g2_dfrbpq_1]
set scan_mux [take $flag_group sg13g2_mux2_1]
set tag_gate [take $flag_group sg13g2_nand2_1]
set data_gate [take $flag_group sg13g2_nand2_1]
set set_gate [take $flag_group sg13g2_nand2_1]
set next_gate [take $flag_group sg13g2_a21oi_1]
set next_inverter [take $flag_group sg13g2_inv_1]
set flag_buffer [take $flag_group sg13g2_buf_2]
set clear_gate [take $read_group sg13g2_nand2_1]
set clear_buffer [take $read_group sg13g2_buf_2]

# The clear crosses about 690 um to the flag. One wire that long into a gate
# breaks the antenna rule on Metal3, and diodes would be new cells, so the
# buffers of the groups between the two repeat it.
lassign [split $read_group _] read_row read_column
lassign [split $flag_group _] flag_row flag_column
if {$read_row != $flag_row} {
  fail "the flag group $flag_group and the read group $read_group lie on different rows"
}
set repeaters {}
foreach column [lsort -integer [lmap group [array names groups] {
    lassign [split $group _] row column
    expr {$row == $read_row && $column > min($read_column, $flag_column) && $column < max($read_column, $flag_column)
          ? $column : -1}}]] {
  if {$column >= 0} {
    lappend repeaters [take ${read_row}_$column sg13g2_buf_2]
  }
}
if {$read_column > $flag_column} {
  set repeaters [lreverse $repeaters]
}
set read_gate [take $read_group sg13g2_a21oi_1]
set read_inverter [take $read_group sg13g2_inv_1]

# Of the nets that carry one function, the one driven nearest to its new load
proc nearest_net {key load} {
  global eco_found
  set best ""
  foreach name $eco_found($key) {
    if {[string index $name 0] eq "\\"} {
      set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
    }
    set net [net_named $name]
    set far [distance [driver_of $net] $load]
    if {$best eq "" || $far < [lindex $best 1]} {
      set best [list $net $far]
    }
  }
  return [lindex $best 0]
}

set write_control [nearest_net write_control $clear_gate]
set status_address [nearest_net status_address $read_gate]
set data_valid_next [nearest_net data_valid_next $data_gate]
set data_kind_next [nearest_net data_kind_next $data_gate]
set tag_valid_next [nearest_net tag_valid_next $tag_gate]
set tag_kind_next [nearest_net tag_kind_next $tag_gate]
set clear_source [nearest_net clear_bit $clear_gate]

# The flag joins the clk chain in front of the nearest scan flop of the
# clk tree. Its mux takes that flop's scan input and scan enable.
set next_flop ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [string match *reg_clk* [$clock getName]] || [$inst getName] eq [$response getName]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[[$inst findITerm SCD] getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set far [distance $inst $flag]
  if {$next_flop eq "" || $far < [lindex $next_flop 1]} {
    set next_flop [list $inst $far]
  }
}
set next_flop [lindex $next_flop 0]
set chain_in [pin_net $next_flop SCD]
set scan_enable [pin_net $next_flop SCE]
set reset [pin_net $response RESET_B]
if {[[pin_net $flag CLK] getName] ne [[pin_net $response CLK] getName] && ![string match clknet* [[pin_net $flag CLK] getName]]} {
  fail "the spare flop [$flag getName] is not on the clk tree"
}

# Nets that lose a pin are routed again whole. A net that only gains pins
# keeps its wiring, and only a branch to each new pin is added.
set changed {}
set gained {}
proc mark {net} {
  global changed
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}

proc hook {inst pin net} {
  global gained
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend gained [list $net $iterm]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  mark $net
  return $net
}

set flag_q [new_net u_recovery.repeat_seen]
set flag_far [new_net eco_repeat_seen_far]
set flag_d [new_net eco_repeat_seen_next]
set flag_d_n [new_net eco_repeat_seen_next_n]
set flag_scan [new_net eco_repeat_seen_scan]
set tag_n [new_net eco_repeat_tag_n]
set data_n [new_net eco_repeat_data_n]
set set_bit [new_net eco_repeat_set]
set clear_n [new_net eco_clear_repeat_n]
set clear_far [new_net eco_clear_repeat_far_n]
set read_n [new_net eco_status_read_n]
set read_bit [new_net eco_status_read]

# next state: (tag event & repeated) | (data event & repeated) | (flag & ~clear)
hook $tag_gate A $tag_valid_next
hook $tag_gate B $tag_kind_next
hook $tag_gate Y $tag_n
hook $data_gate A $data_valid_next
hook $data_gate B $data_kind_next
hook $data_gate Y $data_n
hook $set_gate A $tag_n
hook $set_gate B $data_n
hook $set_gate Y $set_bit
hook $clear_gate A $write_control
hook $clear_gate B $clear_source
hook $clear_gate Y $clear_n
set stage $clear_n
set chain [concat [list $clear_buffer] $repeaters]
foreach buffer $chain {
  hook $buffer A $stage
  if {$buffer eq [lindex $chain end]} {
    set stage $clear_far
  } else {
    set stage [new_net eco_clear_repeat_n[lsearch -exact $chain $buffer]]
  }
  hook $buffer X $stage
}
hook $next_gate A1 $flag_q
hook $next_gate A2 $clear_far
hook $next_gate B1 $set_bit
hook $next_gate Y $flag_d_n
hook $next_inverter A $flag_d_n
hook $next_inverter Y $flag_d

# scan mux, flop and chain
hook $scan_mux A0 $flag_d
hook $scan_mux A1 $chain_in
hook $scan_mux S $scan_enable
hook $scan_mux X $flag_scan
hook $flag D $flag_scan
hook $flag RESET_B $reset
hook $flag Q $flag_q
hook $next_flop SCD $flag_q

# STATUS[3] read term: read_value[3] | (status_address & flag)
hook $flag_buffer A $flag_q
hook $flag_buffer X $flag_far
hook $read_gate A1 $status_address
hook $read_gate A2 $flag_far
hook $read_gate B1 [net_named $term_net]
hook $read_gate Y $read_n
hook $read_inverter A $read_n
hook $read_inverter Y $read_bit
hook $term $term_pin $read_bit

# A tie net that lost its last load is left with the tie cell alone.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set grown {}
foreach item $gained {
  lassign $item net iterm
  if {[lsearch -exact $changed $net] < 0} {
    lappend grown "[$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
}

set record [open $::env(ECO_RECORD) w]
puts $record "flag_group $flag_group"
puts $record "read_group $read_group"
foreach {role inst} [list flag $flag scan_mux $scan_mux tag_gate $tag_gate data_gate $data_gate set_gate $set_gate \
                       next_gate $next_gate next_inverter $next_inverter \
                       flag_buffer $flag_buffer clear_gate $clear_gate clear_buffer $clear_buffer \
                       {*}[concat {*}[lmap buffer $repeaters {list repeater $buffer}]] read_gate $read_gate \
                       read_inverter $read_inverter next_flop $next_flop term $term response $response] {
  lassign [centre $inst] x y
  puts $record [format "cell %s %s %s %.1f %.1f" $role [$inst getName] [[$inst getMaster] getName] \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach {role net} [list write_control $write_control status_address $status_address data_valid_next $data_valid_next \
                      data_kind_next $data_kind_next tag_valid_next $tag_valid_next tag_kind_next $tag_kind_next \
                      clear_bit $clear_source chain_in $chain_in \
                      scan_enable $scan_enable reset $reset] {
  puts $record "net $role [$net getName]"
}
foreach net $changed {
  puts $record "rerouted [$net getName]"
}
foreach line $grown {
  puts $record "branch $line"
}
close $record
puts "eco connect: [llength $used] spare cells, [llength $changed] nets routed again, [llength $grown] branches"

set changed_file [open $::env(ECO_CHANGED) w]
puts $changed_file [join [lmap net $changed {$net getName}] "\n"]
close $changed_file
set grown_file [open $::env(ECO_GROWN) w]
puts $grown_file [join $grown "\n"]
close $grown_file
write_def $::env(ECO_PATCHED_DEF)
