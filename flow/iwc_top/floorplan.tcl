source [file join [file dirname [info script]] setup.tcl]

# SLICES
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iwc_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {$slices ne [list u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7]} {
    error "floorplan: expected u_slice_0 to u_slice_7, found $slices"
}
set slice_master [[$block findInst u_slice_0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Slice origins sit on a 2.16 um step, the least common multiple of the row
# height (0.27 um) and the M4 pitch (0.048 um), so that the pins of every
# copy, R0 or MY, stay on the top's M4 tracks.
set step 2.16
proc snap_up {value step} {
    expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

# OUTLINE
# West slices, the spine and east slices side by side, with the south region
# below pair 0. The core ends at the top of pair 3.
set margin $::env(CORE_MARGIN)
set pair_pitch [snap_up [expr {$slice_height + 2.0}] $step]
set channel [expr {$pair_pitch - $slice_height}]
if {$channel > $::env(CHANNEL_MAX)} {
    error [format "floorplan: a channel of %.2f um between stacked slices is over the limit" $channel]
}
set spine_x0 [expr {$margin + $slice_width}]
set spine_x1 [snap_up [expr {$spine_x0 + $::env(SPINE_WIDTH)}] $step]
set east_x $spine_x1
set die_x1 [expr {$margin + [snap_up [expr {$east_x + $slice_width - $margin}] 0.054] + $margin}]
set pair0_y [snap_up $::env(SOUTH_HEIGHT) $step]
set core_y1 [expr {$pair0_y + 3 * $pair_pitch + $slice_height}]
set die_y1 [snap_up [expr {$core_y1 + $margin}] $step]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $margin $margin [expr {$die_x1 - $margin}] $core_y1]
source $::env(TRACKS_TCL)

# SLICE PLACEMENT
# Even slices are west and mirrored about the y axis, so that their pins face
# the spine in the same order along the edge.
foreach name $slices {
    set index [string range $name 8 end]
    set y [expr {$pair0_y + ($index / 2) * $pair_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $margin $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# STATION REGIONS
# Each station is held in the spine beside its own pair for global
# placement.
for {set pair 0} {$pair < 4} {incr pair} {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_station_${pair}\[./\]" [$inst getName]]} {
            lappend members $inst
        }
    }
    if {[llength $members] == 0} {
        error "floorplan: no cells of u_station_$pair"
    }
    set y0 [expr {$pair0_y + $pair * $pair_pitch}]
    set region [odb::dbRegion_create $block station_$pair]
    odb::dbBox_create $region [expr {round($spine_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($spine_x1 * $dbu)}] [expr {round(($y0 + $slice_height) * $dbu)}]
    set group [odb::dbGroup_create $region station_$pair]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: u_station_$pair holds [llength $members] cells"
}

# TAPS
# A vertical halo of just over half a channel takes every row out of the
# channels between stacked slices.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 1.08 -halo_width_y [expr {$channel / 2 + 0.01}]

# REPORTS
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um" $die_x1 $die_y1 $slice_width $slice_height]
puts [format "floorplan: spine %.2f um (x %.2f to %.2f), south region %.2f um, channels %.2f um" \
    [expr {$spine_x1 - $spine_x0}] $spine_x0 $spine_x1 $pair0_y $channel]
report_design_area
save_stage 1_floorplan
