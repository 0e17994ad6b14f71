# The 1.1 GHz part and the grade (PIN_LIST): pins at the places of the
# hand-off abstract of Release 1.0.1, so that the block stays a drop-in for
# the chip (PIN_LIST, written by scripts/lef_pins.py from that abstract). Those places came from regions on the edges that face
# each interface's logic: west between the line rams of column a (clock, reset,
# pixel stream, scan), north between the score and descriptor rams (read
# port), east between the position rams (match stream).

# The square slot (PIN_EDGES): each interface's pins on the edge that the chip
# gives it, in a row at every other track, centred on the registers of the
# unit that faces that edge as the placement without pins left them. PIN_EDGES
# holds, for each interface, its edge, the pins' layer, that unit and the port
# patterns, in the order that the pins take along the edge.

proc pin_sort_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [format "%s %06d" $base $index]
    }
    return [format "%s %06d" $name 0]
}

if {[info exists ::env(PIN_EDGES)] && $::env(PIN_EDGES) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    lassign $die_box die_left die_bottom die_right die_top
    # pins stand on every other track of the 48 nm M4 and M5 grids, whose
    # first track is 12 nm in from the die's edge, and this far from a corner
    set track 0.048
    set track_offset 0.012
    set pitch [expr {2 * $track}]
    set corner_clearance 10.0
    # a ram this close to the die's edge leaves no room for the pins' wires
    set ram_reach 10.0
    set ram_halo 2.0
    set depth 0.084
    set width 0.024
    set placed {}
    foreach {edge layer anchor patterns} $::env(PIN_EDGES) {
        set names {}
        foreach term [$block getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set name [$term getName]
            set rank -1
            for {set index 0} {$index < [llength $patterns]} {incr index} {
                if {[string match [lindex $patterns $index] $name]} {
                    set rank $index
                    break
                }
            }
            if {$rank < 0} continue
            if {$name in $placed} {
                error "pins: $name matches two interfaces"
            }
            lappend names [list $rank [pin_sort_key $name] $name]
            lappend placed $name
        }
        if {![llength $names]} {
            error "pins: no port matches $patterns"
        }
        set names [lmap entry [lsort -integer -index 0 [lsort -index 1 $names]] {lindex $entry 2}]

        # the centre: the mean place of the anchor unit's registers, along the edge
        set sum 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match "${anchor}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            set box [$inst getBBox]
            if {$edge in {south north}} {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            incr count
        }
        if {$count == 0} {
            error "pins: no register of $anchor to centre the $edge pins on"
        }
        set centre [expr {$sum / $count}]
        if {$edge in {south north}} {
            set low $die_left
            set high $die_right
        } elseif {$edge in {west east}} {
            set low $die_bottom
            set high $die_top
        } else {
            error "pins: no edge $edge"
        }
        # stretches of the edge that a ram within the margin and its halo front
        set fronted {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lassign [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] x0 y0 x1 y1
            switch $edge {
                south { set gap [expr {$y0 - $die_bottom}]; set from $x0; set to $x1 }
                north { set gap [expr {$die_top - $y1}]; set from $x0; set to $x1 }
                west { set gap [expr {$x0 - $die_left}]; set from $y0; set to $y1 }
                east { set gap [expr {$die_right - $x1}]; set from $y0; set to $y1 }
            }
            if {$gap <= $ram_reach} {
                lappend fronted [list [expr {$from - $ram_halo}] [expr {$to + $ram_halo}]]
            }
        }

        # the start nearest the centre whose row clears the corners and the fronted stretches
        set span [expr {([llength $names] - 1) * $pitch}]
        set wanted [expr {$centre - $span / 2}]
        set candidates [list [expr {$low + $corner_clearance}] [expr {$high - $corner_clearance - $span}] $wanted]
        foreach stretch $fronted {
            lappend candidates [expr {[lindex $stretch 0] - $span - $pitch}] [expr {[lindex $stretch 1] + $pitch}]
        }
        set start ""
        foreach candidate [lsort -real -unique $candidates] {
            set candidate [expr {min(max($candidate, $low + $corner_clearance), $high - $corner_clearance - $span)}]
            set clear [expr {$candidate >= $low + $corner_clearance - 1e-6 && $candidate + $span <= $high - $corner_clearance + 1e-6}]
            foreach stretch $fronted {
                if {$candidate <= [lindex $stretch 1] && $candidate + $span >= [lindex $stretch 0]} {
                    set clear 0
                }
            }
            if {$clear && ($start eq "" || abs($candidate - $wanted) < abs($start - $wanted))} {
                set start $candidate
            }
        }
        if {$start eq ""} {
            error "pins: [llength $names] pins find no free stretch on the $edge edge"
        }
        set first [expr {2 * round(($start - $low - $track_offset) / $pitch)}]
        set index 0
        foreach name $names {
            set along [expr {$low + $track_offset + ($first + 2 * $index) * $track}]
            switch $edge {
                south { set location [list $along [expr {$die_bottom + $depth / 2}]]; set size [list $width $depth] }
                north { set location [list $along [expr {$die_top - $depth / 2}]]; set size [list $width $depth] }
                west { set location [list [expr {$die_left + $depth / 2}] $along]; set size [list $depth $width] }
                east { set location [list [expr {$die_right - $depth / 2}] $along]; set size [list $depth $width] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            incr index
        }
        puts [format "pins: %d on the %s edge on %s from %.3f to %.3f um, centred on %d registers of %s at %.1f um" \
            [llength $names] $edge $layer [expr {$low + $track_offset + $first * $track}] \
            [expr {$low + $track_offset + ($first + 2 * ([llength $names] - 1)) * $track}] $count $anchor $centre]
    }
    set missing [lmap term [$block getBTerms] {
        if {[$term getName] in $placed || [$term getSigType] in {POWER GROUND}} continue
        $term getName
    }]
    if {[llength $missing]} {
        error "ports on no edge of PIN_EDGES: $missing"
    }
} else {
    set block [ord::get_db_block]
    set placed {}
    set list [open $::env(PIN_LIST)]
    while {[gets $list line] >= 0} {
        if {![regexp {^PIN (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} continue
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin list names $name, which the design does not have"
        }
        if {$name in $placed} {
            error "pin list gives $name more than one shape"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        lappend placed $name
    }
    close $list

    set missing [lmap term [$block getBTerms] {
        if {[$term getName] in $placed || [$term getSigType] in {POWER GROUND}} continue
        $term getName
    }]
    if {[llength $missing]} {
        error "ports missing from the pin list: $missing"
    }
    puts "pins: [llength $placed] placed from $::env(PIN_LIST)"
}
