set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# bits of every port, by name
set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
    dict lappend bits $bus [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

# ports of each edge in the written order
set edges [dict create north {} west {}]
set order [open $::env(PIN_ORDER)]
foreach line [split [read $order] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  set edge [lindex $line 0]
  foreach port [lrange $line 1 end] {
    if {![dict exists $bits $port]} {
      error "pins: $port is no port of [$block getName]"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      dict lappend edges $edge [lindex $bit 1]
    }
    dict unset bits $port
  }
}
close $order
if {[dict size $bits] > 0} {
  error "pins: no edge given for [dict keys $bits]"
}

# north edge: evenly over the core width, west to east
set north [dict get $edges north]
set pitch [expr {double([$core dx]) / $dbu / [llength $north]}]
set x [expr {double([$core xMin]) / $dbu + $pitch / 2}]
set y [expr {double([$die yMax]) / $dbu}]
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list $x $y] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# west edge: ten tracks apart from the top of the core down, beside the north band
set west [dict get $edges west]
set pitch 4.2
set x [expr {double([$die xMin]) / $dbu}]
set y [expr {double([$core yMax]) / $dbu - $pitch}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts "pins: [llength $north] north, [llength $west] west"
