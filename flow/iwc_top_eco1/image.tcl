read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# REGION
# The cells that the ECO added are highlighted: the copied gates and hold
# buffers (ECO_NAME_*) in one colour, the flops of IMAGE_FLOPS in another.
select -type Inst -name "$::env(ECO_NAME)_*" -highlight 0
foreach pattern $::env(IMAGE_FLOPS) {
    select -type Inst -name $pattern -highlight 1
}
# Wires are left out, so that the cells show.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) {*}$options \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE)
