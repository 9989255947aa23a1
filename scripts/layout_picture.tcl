set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 512x16 64x64} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(FLOW_DEF)

# Cells and macro outlines only: the grid, the rails and the macro pins would
# fill the picture and swell the file past a few hundred kilobytes. A routed
# layout shows its Metal5 wires as well, without fill and decap cells.
set options {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Layers/* false}
  -display_option {Blockages/Placement false}
}
if {[info exists ::env(FLOW_PICTURE_ROUTED)]} {
  lappend options -display_option {Layers/Metal5 true} \
    -display_option {{Instances/Physical/Fill cell} false}
}
save_image -width 700 {*}$options $::env(FLOW_PICTURE)
