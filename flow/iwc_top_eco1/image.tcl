read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# SOUTH REGION
# The cells that the ECO added are highlighted: the copied gates and hold
# buffers in one colour, the new flops in another.
select -type Inst -name "eco1_*" -highlight 0
select -type Inst -name "u_reg_core.u_stalls_*" -highlight 1
select -type Inst -name "u_queue_*.stall*" -highlight 1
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
