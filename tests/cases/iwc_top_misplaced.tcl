# An east slice placed mirrored, and one fabric pin moved to the east end of
# the south edge, on an otherwise good placed top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$block findInst u_slice_3]
set origin [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setOrient MY
$slice setLocation {*}$origin
set die [$block getDieArea]
place_pin -pin_name {mem_data[7]} -layer M5 -force_to_die_boundary \
    -location [list [expr {double([$die xMax]) / $dbu - 1.0}] 0]
write_def $::env(CASE_DEF)
