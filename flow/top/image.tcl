# =============================================================================
# image.tcl : picture of the routed top
# =============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Slices, SRAMs, pins and the top's own wires, M7 over u_slice1 among them;
# the grid, fillers and taps stay out.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
