# registers whose loads are many or far apart get copies, each driving the loads
# of one region; the chains are stitched again afterwards to take the copies in

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::load_limit $::env(CLONE_LOADS)
set ::span_limit [expr {$::env(CLONE_SPAN) * $dbu}]
set slack_limit $::env(CLONE_SLACK)
set copy_limit [expr {$::env(CLONE_COPIES) + 1}]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)x} [[$inst getMaster] getName]
}

# leaf pins behind the buffers and inverters of a net
proc leaf_pins {net} {
    set leaves {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_pins [$output getNet]]
                }
            }
        } else {
            lappend leaves $pin
        }
    }
    return $leaves
}

proc pin_place {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_place $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc span {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_place $pin] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# a first-level load is a pin on the register's own net; behind a repeater it
# stands where its leaves are
proc load_item {pin} {
    set inst [$pin getInst]
    if {[is_repeater $inst]} {
        set leaves {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_pins [$output getNet]]
            }
        }
        if {[llength $leaves]} {
            return [list $pin [llength $leaves] {*}[centre $leaves]]
        }
    }
    return [list $pin 1 {*}[pin_place $pin]]
}

# halves along the wider side until each group is small and near enough
proc split_items {items} {
    set leaves 0
    set xs {}
    set ys {}
    foreach item $items {
        incr leaves [lindex $item 1]
        lappend xs [lindex $item 2]
        lappend ys [lindex $item 3]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 2 || ($leaves <= $::load_limit && $width + $height <= $::span_limit)} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 2 : 3}]
    set sorted [lsort -integer -index $index $items]
    set half 0
    set middle 0
    foreach item $sorted {
        if {$half * 2 >= $leaves} break
        incr half [lindex $item 1]
        incr middle
    }
    set middle [expr {max(1, min($middle, [llength $sorted] - 1))}]
    return [concat [split_items [lrange $sorted 0 [expr {$middle - 1}]]] [split_items [lrange $sorted $middle end]]]
}

proc worst_slack {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    return [get_property $pin slack_max]
}

# candidates
set candidates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set leaves {}
    foreach pin [leaf_pins [$output getNet]] {
        if {[[$pin getMTerm] getName] ne "SI"} {
            lappend leaves $pin
        }
    }
    if {[llength $leaves] < 2} continue
    if {[llength $leaves] <= $::load_limit && [span $leaves] <= $::span_limit} continue
    set slack [worst_slack $inst]
    if {$slack eq ""} continue
    lappend candidates [list $inst [llength $leaves] [span $leaves] $slack]
}

# copies
set report [open $::env(REPORTS_DIR)/clone_candidates.txt w]
puts $report [format "%-60s %6s %8s %6s %10s" register loads span_um copies slack_ps]
set made 0
set cloned {}
foreach candidate $candidates {
    lassign $candidate inst leaf_count leaf_span slack
    set name [$inst getName]
    set line [format "%-60s %6d %8.1f %%6d %10.1f" $name $leaf_count [expr {double($leaf_span) / $dbu}] $slack]
    if {$slack > $slack_limit} {
        puts $report [format $line 0]
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set items {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
            lappend items [load_item $pin]
        }
    }
    set groups [split_items $items]
    if {[llength $groups] > $copy_limit} {
        set groups [lrange $groups 0 [expr {$copy_limit - 1}]]
    }
    set copies [expr {[llength $groups] - 1}]
    puts $report [format $line $copies]
    if {$copies < 1} continue

    set master [$inst getMaster]
    for {set copy 1} {$copy <= $copies} {incr copy} {
        set group [lindex $groups $copy]
        set clone [odb::dbInst_create $block $master "${name}_copy$copy"]
        foreach pin [$inst getITerms] {
            set term [[$pin getMTerm] getName]
            if {$term ne "QN" && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                [$clone findITerm $term] connect [$pin getNet]
            }
        }
        set clone_net [odb::dbNet_create $block "${name}_copy${copy}_q"]
        [$clone findITerm QN] connect $clone_net
        foreach item $group {
            set pin [lindex $item 0]
            $pin disconnect
            $pin connect $clone_net
        }
        set x 0
        set y 0
        foreach item $group {
            incr x [lindex $item 2]
            incr y [lindex $item 3]
        }
        set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
    }
    incr made $copies
    lappend cloned [list $name $leaf_count $copies $slack]
}
close $report

proc group_slack {name copies} {
    set block [ord::get_db_block]
    set worst {}
    for {set copy 0} {$copy <= $copies} {incr copy} {
        set inst [$block findInst [expr {$copy ? "${name}_copy$copy" : $name}]]
        set slack [worst_slack $inst]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc group_loads {name copies} {
    set block [ord::get_db_block]
    set most 0
    for {set copy 0} {$copy <= $copies} {incr copy} {
        set inst [$block findInst [expr {$copy ? "${name}_copy$copy" : $name}]]
        set count 0
        foreach pin [leaf_pins [[$inst findITerm QN] getNet]] {
            if {[[$pin getMTerm] getName] ne "SI"} {
                incr count
            }
        }
        set most [expr {max($most, $count)}]
    }
    return $most
}

# copies that lose slack on the same estimate are taken back
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clones.txt w]
puts $report [format "%-60s %6s %6s %9s %10s %10s" register loads copies most_after slack_ps after_ps]
set kept 0
foreach entry $cloned {
    lassign $entry name leaf_count copies slack
    set after [group_slack $name $copies]
    if {$after > $slack} {
        puts $report [format "%-60s %6d %6d %9d %10.1f %10.1f" $name $leaf_count $copies [group_loads $name $copies] $slack $after]
        incr kept $copies
        continue
    }
    set net [[[$block findInst $name] findITerm QN] getNet]
    for {set copy 1} {$copy <= $copies} {incr copy} {
        set clone [$block findInst "${name}_copy$copy"]
        set clone_net [[$clone findITerm QN] getNet]
        foreach pin [$clone_net getITerms] {
            if {[$pin getInst] ne $clone} {
                $pin disconnect
                $pin connect $net
            }
        }
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $clone_net
    }
}
close $report
global_connect
puts "clone: $kept of $made copies kept, of [llength $candidates] registers"

# the copies join the chains
source $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)
