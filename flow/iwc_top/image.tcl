read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, slices and pins, without the power grid, which would hide them.
# Cells are drawn in detail even at the scale of the whole die.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE)
