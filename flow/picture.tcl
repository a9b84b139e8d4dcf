# ============================================================================
# picture.tcl - layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cell outlines, bank straps and the TopMetal1 grid; the cells' own metal
# and the lower cuts would hide the placement
set options [list -display_option {Misc/Instances/Names false}]
foreach layer {Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Via4 TopVia1} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
