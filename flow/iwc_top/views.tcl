set_thread_count $::env(NUM_CORES)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# TIMING LIBRARIES
# One corner a session, as for the slice. The slices are read as their own
# timing views at the same corner.
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(BLOCK_LIB)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# CONSTRAINTS
# The functional SDC, read without its driving cell on the inputs: the timing
# model would count that cell into every arc, and chip integration drives the
# ports with its own cells. The SPEF is read again after the SDC, whose loads
# it would otherwise time wrongly.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(SPEF)

# TIMING VIEW
# The model keeps the SDC's derates in its setup and hold arcs, which a user's
# derate does not reach, and leaves them out of its delays, which it does
# (run 026).
write_timing_model -library_name iwc_top_$corner $views/iwc_top_$corner.lib
puts "views: iwc_top_$corner.lib written"
if {$corner eq "SS"} {
    # ABSTRACT
    # The top routes signals up to M7 and carries only the grid on M8 and M9.
    # The abstract that blocks every layer in use over the whole die also blocks
    # M8 and M9, which covers the supply pins on M9 with an obstruction of their
    # own layer, and it gives each supply pin the 0.04 um ends of the M8 straps
    # at the east and west edges. The grid plan makes the M9 straps the pins
    # (define_pdn_grid -pins M9), with the bumps above them. So the abstract keeps
    # the whole-die obstructions up to M7, the supply pins on M9 only, and the
    # M8 straps themselves as obstructions on M8.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid_layers {M8 M9}

    proc um {value} {
        regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {}
    }

    # Every M8 and M9 shape of the layout is a supply strap or a via on it.
    set m8_straps {}
    set m9_straps {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $grid_layers} continue
                if {!$supply} {
                    error "views: signal net [$net getName] has a special wire on $layer"
                }
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$layer eq "M8"} {
                    lappend m8_straps $rect
                } else {
                    lappend m9_straps [list [$net getName] $rect]
                }
            }
        }
    }
    set m8_straps [lsort -integer -index 1 [lsort -unique $m8_straps]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $grid_layers} {
                    error "views: signal pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    set written $views/iwc_top.abstract.lef
    write_abstract_lef -bloat_occupied_layers $written
    set in [open $written]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    file delete $written

    # Rectangles of a LEF line "RECT x0 y0 x1 y1 ;" in database units.
    proc lef_rect {line} {
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            return {}
        }
        lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }
    }

    proc inside {inner outer} {
        lassign $inner x0 y0 x1 y1
        lassign $outer X0 Y0 X1 Y1
        expr {$x0 >= $X0 && $y0 >= $Y0 && $x1 <= $X1 && $y1 <= $Y1}
    }

    set out {}
    set pin ""
    set layer ""
    set in_obs 0
    set dropped_pin_shapes 0
    set pin_m9 {}
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set pin $name
            set layer ""
        } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$line eq "  OBS"} {
            set in_obs 1
            set layer ""
        } elseif {$in_obs && $line eq "  END"} {
            # The M8 straps close the obstructions.
            lappend out "    LAYER M8 ;"
            foreach rect $m8_straps {
                lappend out "     RECT  [join [lmap value $rect { um $value }] { }] ;"
            }
            set in_obs 0
        }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
            set layer $name
            if {$in_obs && $layer in $grid_layers} continue
            if {$pin in {VDD VSS} && $layer eq "M8"} continue
        } elseif {[regexp {^\s+RECT } $line]} {
            if {$in_obs && $layer in $grid_layers} continue
            if {$pin in {VDD VSS} && $layer eq "M8"} {
                incr dropped_pin_shapes
                continue
            }
            if {$pin in {VDD VSS} && $layer eq "M9"} {
                dict lappend pin_m9 $pin [lef_rect $line]
            }
        }
        lappend out $line
    }

    # Each M9 strap of the layout lies in a supply pin of its own net.
    foreach strap $m9_straps {
        lassign $strap net rect
        set found 0
        foreach pin_rect [expr {[dict exists $pin_m9 $net] ? [dict get $pin_m9 $net] : {}}] {
            if {[inside $rect $pin_rect]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "views: the M9 strap [lmap value $rect { um $value }] of $net is in no pin of the abstract"
        }
    }

    set lef [open $views/iwc_top.lef w]
    puts $lef [join $out "\n"]
    close $lef
    puts [format "views: iwc_top.lef written: %d M9 straps in the supply pins, %d M8 straps as obstructions, %d M8 pin ends dropped" \
        [llength $m9_straps] [llength $m8_straps] $dropped_pin_shapes]
}
