source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every DFFHQN takes its scan twin SDFH of the same drive and threshold, as in
# the slice. The masters differ in pin count, so each flop is built anew under
# its own name, and in its station's group.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive library]} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFH$drive$library] "$name.scan"]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $scan_en
    lappend flops $scan
}
global_connect
puts "scan: [llength $flops] flops swapped to SDFH"

# FIRST PLACEMENT
# The stations are still held in their regions, so that each station's flops
# lie beside its own pair when the chains are ordered.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# DOMAINS
set register_clock {}
foreach cell [all_registers -clock clk_reg -cells] {
    dict set register_clock [[sta::sta_to_db_inst $cell] getName] 1
}

# SERPENTINE ORDER
# Flops in horizontal bands from south to north, every other band run from
# east to west.
set band_height 5.4
proc serpentine {members} {
    set keyed {}
    foreach flop $members {
        lassign [$flop getLocation] x y
        set band [expr {int($y / ($::band_height * $::dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$flop getName] $flop]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed {lindex $entry 3}
}

proc by_x {members} {
    set keyed [lmap flop $members {list [lindex [$flop getLocation] 0] [$flop getName] $flop}]
    lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}
}

# A segment never ends on the first stage of a synchronizer, whose input
# crosses from another domain.
proc last_not_first_stage {members} {
    set last [lindex $members end]
    if {[string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    return $members
}

# CORE SEGMENTS
# Each station's flops are split at the middle into a west half for the even
# slice of its pair and an east half for the odd one. The south region's flops
# are dealt out in eight columns of equal count, the west four to the west
# slices and the east four to the east slices, the lower pairs nearer the
# spine axis, so that the nine chains come out close in length.
set station {}
set south {}
set chain_reg {}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $register_clock $name]} {
        lappend chain_reg $flop
    } elseif {[regexp {^u_station_([0-3])[./]} $name -> pair]} {
        dict lappend station $pair $flop
    } else {
        lappend south $flop
    }
}
set segments {}
for {set pair 0} {$pair < 4} {incr pair} {
    set members [by_x [dict get $station $pair]]
    set half [expr {[llength $members] / 2}]
    dict set segments [expr {2 * $pair}] station [lrange $members 0 [expr {$half - 1}]]
    dict set segments [expr {2 * $pair + 1}] station [lrange $members $half end]
}
set south [by_x $south]
set column_length [expr {int(ceil([llength $south] / 8.0))}]
set column 0
foreach chain {6 4 2 0 1 3 5 7} {
    dict set segments $chain south [lrange $south [expr {$column * $column_length}] [expr {($column + 1) * $column_length - 1}]]
    incr column
}

# STITCH
# SDFH has only QN, so every stage inverts the chain.
proc stitch {previous members} {
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    return $previous
}

proc end_chain {chain net} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
}

# Each chain starts and ends in its south column, next to the scan pins. The
# functional mode gives the scan ports half the period, and the 1,000 um to the
# far pairs does not fit in it on either side of the slice. Between flops the
# hop up the spine and the one back down have the whole period.
# The segments between ports, latches and slices are written out, so that
# the clock tree stage can order each anew by the tree's leaves.
set segment_file [open $::env(RESULTS_DIR)/3_scan_segments.txt w]
proc record {chain members} {
    puts $::segment_file "$chain [lmap flop $members {$flop getName}]"
}

set lockup [$db findMaster DLLx1_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
    set slice [$block findInst u_slice_$chain]
    set south [serpentine [dict get $segments $chain south]]
    set half [expr {[llength $south] / 2}]

    # UP TO THE SLICE
    # The lower half of the south column and the station half, from south to
    # north.
    set members [last_not_first_stage [concat [lrange $south 0 [expr {$half - 1}]] \
        [serpentine [dict get $segments $chain station]]]]
    set previous [stitch [[$block findBTerm "scan_in\[$chain\]"] getNet] $members]
    record $chain $members

    # LOCKUP LATCH
    # The slice's flops and the top's are clocked apart by the skew between the
    # slice's tree and the top's. A latch open while the clock is low, on the
    # clock of the last station flop and beside the slice's scan pins, holds
    # the shifted bit for half a period across the boundary.
    set last [lindex $members end]
    set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set pin_box [[$slice findITerm "scan_in\[0\]"] getBBox]
    $latch setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
    $latch setPlacementStatus PLACED
    [$block findGroup station_[expr {$chain / 2}]] addInst $latch
    set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $previous

    # SLICE CHAINS
    # Both chains of the slice in series, from scan_in[0] to scan_out[1].
    foreach bit {0 1} {
        set pin [$slice findITerm "scan_in\[$bit\]"]
        $pin disconnect
        $pin connect $previous
        set previous [[$slice findITerm "scan_out\[$bit\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block u_slice_${chain}_scan_out_$bit]
            [$slice findITerm "scan_out\[$bit\]"] connect $previous
        }
    }

    # BACK DOWN
    # The upper half of the south column, from north to south. The long hop
    # from the slice needs no latch, since no skew outruns its wire.
    set back [last_not_first_stage [lreverse [lrange $south $half end]]]
    end_chain $chain [stitch $previous $back]
    record $chain $back
    puts "scan: chain $chain from scan_in\[$chain\] through [llength $members] top flops, scan_lockup_$chain, u_slice_$chain and [llength $back] top flops to scan_out\[$chain\]"
}

# REGISTER PORT CHAIN
set members [last_not_first_stage [serpentine $chain_reg]]
end_chain 8 [stitch [[$block findBTerm "scan_in\[8\]"] getNet] $members]
record 8 $members
close $segment_file
puts "scan: chain 8 from scan_in\[8\] to scan_out\[8\], [llength $members] clk_reg flops"

# TIES
# The RTL ties the scan outputs and the slices' scan inputs low. Ties whose
# every load was taken over go, with their nets.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            break
        }
    }
}
global_connect

save_stage 3_scan
