# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# MOVED PIN
# One spine pin goes to the north edge. The rest of the placed slice is good.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {ob_data[0]} -layer M5 -force_to_die_boundary \
    -location [list [expr {0.5 * [$die xMax] / $dbu}] [expr {double([$die yMax]) / $dbu}]]
write_def $::env(CASE_DEF)
