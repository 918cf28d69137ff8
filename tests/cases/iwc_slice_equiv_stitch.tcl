read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# MISWIRED FLOP
# The prediction enable flop takes the scan chain on D and its data on SI, as
# a stitch onto the wrong pin would leave it.
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {predict_enable*}]
if {[llength $flops] != 1} {
    error "case: expected one predict_enable flop, found [llength $flops]"
}
set flop [$block findInst [lindex $flops 0]]
set data [$flop findITerm D]
set scan [$flop findITerm SI]
set data_net [$data getNet]
set scan_net [$scan getNet]
$data disconnect
$scan disconnect
$data connect $scan_net
$scan connect $data_net
puts "case: [$flop getName] takes [$scan_net getName] on D and [$data_net getName] on SI"

write_db $::env(CASE_DB)
