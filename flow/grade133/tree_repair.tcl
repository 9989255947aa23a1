set grade_scripts [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro branch joins the clock port once the register tree is built.
set root [$block findInst macro_branch_root]
set clk_net [$block findNet clk]
[$root findITerm A] connect $clk_net
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Spare flops stand alone at the ends of the channels and on the south
# strip, where a leaf drives one or two of them over short wires. One that
# the tree reaches before 99% of the other registers, at the slow or at the
# fast corner, gets a buffer ahead of its clock pin, which keeps it within
# the skew targets after routing.
set others {late {} early {}}
set spares {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {[string match spare_* [get_full_name [$pin instance]]]} {
    lappend spares $pin
  } else {
    dict lappend others late [get_property $pin arrival_max_rise]
    dict lappend others early [get_property $pin arrival_min_rise]
  }
}
set limits {}
foreach side {late early} {
  set times [lsort -real [dict get $others $side]]
  dict set limits $side [lindex $times [expr {[llength $times] / 100}]]
}
set balanced 0
foreach pin $spares {
  if {[get_property $pin arrival_max_rise] < [dict get $limits late]
      || [get_property $pin arrival_min_rise] < [dict get $limits early]} {
    insert_buffer -buffer_cell $::env(MACRO_BRANCH_STAGE) -load_pins [list $pin] \
      -buffer_name clock_balance -net_name clock_balance
    incr balanced
  }
}
puts [format "clock balance: %d spare flops before %.3f ns (slow) or %.3f ns (fast) delayed" $balanced \
  [dict get $limits late] [dict get $limits early]]
estimate_parasitics -placement

# registers that drive or capture each macro
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set ::macro_sides {}
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs {}
  foreach pin {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN} {
    lappend inputs {*}[get_pins $name/$pin*]
  }
  set drivers [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled]
  set captures [get_fanout -from [get_pins $name/A_DOUT*] -flat -endpoints_only -trace_arcs enabled]
  foreach {side pins} [list driving $drivers capturing $captures] {
    set clocks {}
    foreach pin $pins {
      set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {[llength $clock] == 1} {
        lappend clocks $clock
      }
    }
    if {[llength $clocks] == 0} {
      error "macro branch: no $side registers of $name"
    }
    dict set ::macro_sides "$name $side" [lsort -unique $clocks]
  }
}

# Lead of a macro: the mean clock arrival of its registers less its own,
# late arrivals of the slow corner with placement parasitics.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_lead {} {
  set leads {}
  dict for {key clocks} $::macro_sides {
    lassign $key macro side
    set total 0.0
    foreach clock $clocks {
      set total [expr {$total + [arrival $clock]}]
    }
    lappend leads [expr {$total / [llength $clocks] - [arrival [get_pins $macro/A_CLK]]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Delay stages go between the clock port and the branch root, until the
# mean lead is within half a stage of the aim.
set stage_master [[ord::get_db] findMaster $::env(MACRO_BRANCH_STAGE)]
set aim $::env(MACRO_LEAD_AIM)
set stages 0
set stage_delay ""
lassign [mean_lead] lead lowest highest
puts [format "macro branch: lead %.3f ns (%.3f to %.3f) before delay stages, aim %.3f ns" $lead $lowest $highest $aim]
while {$lead - $aim > 0.5 * ($stage_delay eq "" ? 0.0 : $stage_delay)} {
  set count [expr {$stage_delay eq "" ? 1 : max(1, round(($lead - $aim) / $stage_delay))}]
  for {set i 0} {$i < $count} {incr i} {
    incr stages
    foreach iterm [$clk_net getITerms] {
      if {[string match macro_branch_* [[$iterm getInst] getName]]} {
        set first $iterm
      }
    }
    set inst [odb::dbInst_create $block $stage_master macro_branch_delay_$stages]
    set location [[$first getInst] getLocation]
    $inst setLocation [expr {[lindex $location 0] - $stages * [$stage_master getWidth]}] [lindex $location 1]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_branch_delay_${stages}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $first disconnect
    $first connect $net
    [$inst findITerm A] connect $clk_net
  }
  estimate_parasitics -placement
  set previous $lead
  lassign [mean_lead] lead lowest highest
  set stage_delay [expr {($previous - $lead) / $count}]
  puts [format "macro branch: %d delay stages, lead %.3f ns (%.3f to %.3f), %.3f ns a stage" \
    $stages $lead $lowest $highest $stage_delay]
  if {$stage_delay <= 0.0 || $stages > 40} {
    error "macro branch: delay stages do not reduce the lead"
  }
}
set record [open $::env(REPORTS_DIR)/macro_branch.txt w]
puts $record [format "delay_stages %d\nlead_ns %.3f\nlead_lowest_ns %.3f\nlead_highest_ns %.3f" $stages $lead $lowest $highest]
close $record
set_dont_touch [get_cells macro_branch_*]
set_dont_touch [get_nets macro_branch_*]

source [file join $::env(FLOW_SCRIPTS) tree_repair.tcl]
