# Picture of a layout for the README and the run records. Reads the kit's
# LEF views and one DEF, and writes a PNG of the whole die.
# Environment: TECH_LEF, CELL_LEFS, SRAM_LEF, PICTURE_DEF, PICTURE_PNG,
# PICTURE_WIDTH (pixels).

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
