source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and narrow, sparse straps on M5 to M7, which leave the
# spine's lanes most of their tracks. M8 and M9 carry the current across the
# die from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20 -offset 4.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20 -offset 13.92 -starts_with POWER -extend_to_boundary

# The cut pitches keep the via arrays on V6 and V8 at the rule deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices' supply pins are their M6 straps, which the core grid's M7
# straps cross.
define_pdn_grid -name slice -macro -cells iwc_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# BUMPS
# The bumps stand on a square array, VDD and VSS alternating like a
# checkerboard. Each feeds the M9 straps of its net under its pad, at three
# points along each strap.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set m9_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend m9_straps [list $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
            }
        }
    }
}
set m9_straps [lsort -unique $m9_straps]

set sources {VDD {} VSS {}}
set bumps 0
for {set y [expr {$pitch / 2.0}]; set row 0} {$y < [microns [$die yMax]]} {set y [expr {$y + $pitch}]; incr row} {
    for {set x [expr {$pitch / 2.0}]; set column 0} {$x < [microns [$die xMax]]} {set x [expr {$x + $pitch}]; incr column} {
        set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        incr bumps
        foreach strap $m9_straps {
            lassign $strap strap_net strap_x
            if {$strap_net eq $net && abs($strap_x - $x) < $pad / 2} {
                foreach dy {-6 0 6} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
                }
            }
        }
    }
}

# The points go to the sign-off configuration, which includes this file.
set toml [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $toml {[power]}
foreach net {VDD VSS} {
    puts $toml "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $toml
puts [format "pdn: %d bumps on a %.0f um array, %d VDD and %d VSS source points" \
    $bumps $pitch [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

save_stage 2_pdn
