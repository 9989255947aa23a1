set block [ord::get_db_block]
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flops have two more pins than their plain twins, so each flop is
# built anew under its own name instead of swapping its master.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twin $master_name]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# scan data stays open until the chains are stitched after placement
puts "scan swap: $swapped flops"
