# eight chains, stitched so that neighbours in a chain share a clock branch:
# the flops are taken branch by branch (the clock gate or buffer that drives
# their clock pin), the branches from south to north, and each branch in rows
# that run east and west in turn. The chains then split that order evenly, and
# start and end at the scan pins, which the pin step puts on their edge later.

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

# clock branch of each flop
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getName]
        }
    }
    return [$net getName]
}

set branches [dict create]
foreach flop $flops {
    dict lappend branches [branch_of [lindex $flop 0]] $flop
}

# branches from south to north by their mean height
set branch_order {}
dict for {branch members} $branches {
    set sum 0
    foreach flop $members {
        incr sum [lindex $flop 2]
    }
    lappend branch_order [list $branch [expr {$sum / [llength $members]}]]
}
set branch_order [lsort -integer -index 1 $branch_order]

# rows of about 20 flops, east and west in turn
set row_size 20
set ordered {}
foreach entry $branch_order {
    set members [lsort -integer -index 2 [dict get $branches [lindex $entry 0]]]
    set east 1
    for {set first 0} {$first < [llength $members]} {incr first $row_size} {
        set row [lrange $members $first [expr {$first + $row_size - 1}]]
        if {$east} {
            lappend ordered {*}[lsort -integer -index 1 $row]
        } else {
            lappend ordered {*}[lsort -integer -decreasing -index 1 $row]
        }
        set east [expr {!$east}]
    }
}
puts "scan: [dict size $branches] clock branches"

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set order [lrange $ordered $first $last]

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
