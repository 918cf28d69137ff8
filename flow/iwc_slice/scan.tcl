source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Every DFFHQN takes its scan twin SDFH of the same drive and threshold. The
# two share CLK, D and QN, and with SE low SDFH stores D as DFFHQN does. The
# masters differ in pin count, so each flop is built anew under its own name.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive library]} continue
    set name [$inst getName]
    set twin [$db findMaster SDFH$drive$library]
    set scan [odb::dbInst_create $block $twin "$name.scan"]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $scan_en
    lappend flops $scan
}
global_connect
puts "scan: [llength $flops] flops swapped to SDFH"

# FIRST PLACEMENT
# The chains are stitched by location, so the cells get a first placement
# without timing.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# CHAIN ORDER
# The flops are ordered along a serpentine of horizontal bands from south to
# north and cut into chains of equal length. A chain never ends on the first
# stage of a synchronizer, whose input crosses from another domain.
set band_height 5.4
set dbu [$block getDbUnitsPerMicron]
set keyed {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$flop getName] $flop]
}
set keyed [lsort -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set ordered [lmap entry $keyed {lindex $entry 3}]

# With SCAN_ORDER=gate the flops behind one clock gate are kept together,
# each group in serpentine order and the groups in the order of their first
# flop. A hop between two gated branches sees their skew, and such hops took
# nearly every hold buffer on the scan inputs (4,095 of 4,128 in run 039).
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "gate"} {
    set groups [dict create]
    foreach flop $ordered {
        set driver [[$flop findITerm CLK] getNet]
        set gate ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [[$iterm getInst] getName]
            }
        }
        dict lappend groups $gate $flop
    }
    set ordered [concat {*}[dict values $groups]]
    puts "scan: [dict size $groups] clock gate groups kept together"
} elseif {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne "location"} {
    error "scan: SCAN_ORDER $::env(SCAN_ORDER) is neither location nor gate"
}

set chains $::env(SCAN_CHAINS)
set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set last [lindex $members end]
    if {[string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }

    # STITCH
    # SDFH has only QN, so every stage inverts the chain.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The scan output is tied low in the RTL. Its driver goes, and the port
    # joins the last flop's output net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    $port connect $previous
    odb::dbNet_destroy $tied
    puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops"
}

# TIES
# Ties that only fed the scan outputs are left without a load.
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

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
