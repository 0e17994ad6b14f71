# eight chains stitched by location: each takes one horizontal band of the flops,
# runs east through its lower half and back west through its upper half, so that
# it starts and ends at the scan pins on the west edge

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "$flop_count scan flops for $chain_count chains"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    return $term
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set by_height [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $by_height $first $last]
    set middle [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]

    # scan_in drives the first flop
    set scan_in [port_net scan_in\[$chain\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $report "$chain [$inst getName]"
    }

    # scan_out leaves its tie-off for the last flop
    set scan_out [port_net scan_out\[$chain\]]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set readers 0
        foreach pin [$tie_net getITerms] {
            if {[$pin isInputSignal]} { incr readers }
        }
        if {$readers == 0} {
            foreach inst [lmap pin [$tie_net getITerms] {$pin getInst}] {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: chain $chain has [llength $order] flops"
}
close $report
