# =============================================================================
# image.tcl : picture of a placed or floorplanned top
# =============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins, without the grid, fill or taps
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
