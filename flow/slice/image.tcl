# =============================================================================
# image.tcl : picture of the placed slice
# =============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, banks, pins and the M6 straps; rails and taps stay out.
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
