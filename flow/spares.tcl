# spare cells for later metal-only changes: one group at each point of a square
# grid over the standard-cell area, inputs tied low by the group's own tie cell
# and outputs left open. They go into free sites, as near their grid point as
# the gaps allow, so that no placed cell moves. The gates and ties are
# dont_touch, so that repair neither sizes nor removes them; the flops are left
# free, since the tree builder stops on a dont_touch flop, and their clock pins
# are tied low too, unless SPARE_FLOPS_CLOCKED has put them in the clock tree
# (flow/spare_flops.tcl), where their ties are their own.

# shared with the procedures below, since the flow sources this inside one
global rows taken row_height row_of_y dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keep_out [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set flop_every $::env(SPARE_FLOP_EVERY)
# with SPARE_FLOPS_CLOCKED the flops stand in the tree already, each with its own tie
set flops_clocked [expr {[info exists ::env(SPARE_FLOPS_CLOCKED)] && $::env(SPARE_FLOPS_CLOCKED)}]

# group contents, name and master; the library has no mux cell, so an AO22
# with the group's inverter on its select serves as one
set group_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    and2    AND2x2_ASAP7_75t_R
    or2     OR2x2_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    xnor2   XNOR2x1_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    mux2    AO22x1_ASAP7_75t_R
}
set flop_master DFFHQNx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# grid points over the standard-cell area (flow/spare_grid.tcl)
source [file join [file dirname [info script]] spare_grid.tcl]
set points [spare_grid_points $block $pitch $keep_out]

# free sites, as sorted lists of taken intervals by row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_of_y [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
    dict lappend row_of_y [lindex $rows $index 0] $index
    set taken($index) {}
}
# placed cells and placement blockages, soft ones too, are taken
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
}
foreach box $boxes {
    set first [expr {[lindex $rows 0 0] + (([$box yMin] - [lindex $rows 0 0]) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $row_of_y $y]} continue
        foreach index [dict get $row_of_y $y] {
            lappend taken($index) [list [$box xMin] [$box xMax]]
        }
    }
}
foreach index [array names taken] {
    set taken($index) [lsort -integer -index 0 $taken($index)]
}

# the legal x nearest to x in a row where width fits, or "" if none within reach
proc free_x {index x width reach} {
    global rows taken
    lassign [lindex $rows $index] y row_min row_max orient site
    set best ""
    set left $row_min
    foreach interval [lsort -integer -index 0 [concat $taken($index) [list [list $row_max $row_max]]]] {
        lassign $interval start end
        if {$start - $left >= $width} {
            set aligned [expr {$row_min + (($x - $row_min) / $site) * $site}]
            set candidate [expr {max($left, min($aligned, $start - $width))}]
            set candidate [expr {$row_min + (($candidate - $row_min + $site - 1) / $site) * $site}]
            if {$candidate + $width <= min($start, $row_max) && abs($candidate - $x) <= $reach} {
                if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
                    set best $candidate
                }
            }
        }
        set left [expr {max($left, $end)}]
        if {$left > $x + $reach} break
    }
    return $best
}

# Where the rows near a grid point are full, the search widens: 6 um to each
# side first, then 12, 24 and 48.
proc place_spare {inst x y} {
    global rows taken row_height row_of_y dbu
    set width [[$inst getMaster] getWidth]
    foreach reach_um {6 12 24 48} {
        set best [nearest_site $x $y $width [expr {round($reach_um * $dbu)}]]
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName] near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    lassign $best cost index free
    lassign [lindex $rows $index] row_y row_min row_max orient
    $inst setOrient $orient
    $inst setLocation $free $row_y
    $inst setPlacementStatus PLACED
    foreach other [dict get $row_of_y $row_y] {
        set taken($other) [lsort -integer -index 0 [concat $taken($other) [list [list $free [expr {$free + $width}]]]]]
    }
}

proc nearest_site {x y width reach} {
    global rows taken row_height row_of_y dbu
    set best ""
    for {set step 0} {$step < 40} {incr step} {
        foreach sign {1 -1} {
            set row_y [expr {$y + $sign * $step * $row_height}]
            if {![dict exists $row_of_y $row_y]} continue
            foreach index [dict get $row_of_y $row_y] {
                set free [free_x $index $x $width $reach]
                if {$free eq ""} continue
                set cost [expr {abs($free - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $free]
                }
            }
        }
        if {$best ne "" && [lindex $best 0] < ($step + 1) * $row_height} break
    }
    return $best
}

set group_count 0
set cell_count 0
set flop_count 0
set spare_area 0.0
foreach point $points {
    lassign $point row column x y
    set y [expr {[lindex $rows 0 0] + (($y - [lindex $rows 0 0]) / $row_height) * $row_height}]
    set prefix [format "spare_r%02d_c%02d" $row $column]
    set cells $group_cells
    set clocked_flop ""
    if {$group_count % $flop_every == 0} {
        if {$flops_clocked} {
            # placed before the clock tree by flow/spare_flops.tcl
            set clocked_flop [$block findInst ${prefix}_dff]
            if {$clocked_flop eq "NULL"} {
                error "spares: no clocked spare flop ${prefix}_dff"
            }
        } else {
            lappend cells dff $flop_master
        }
    }

    set tie [odb::dbInst_create $block [find_master $tie_master] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set group [list $tie]
    foreach {name master_name} $cells {
        set inst [odb::dbInst_create $block [find_master $master_name] ${prefix}_$name]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $tie_net
            }
        }
        lappend group $inst
        if {[string match DFF* $master_name]} {
            incr flop_count
        }
    }

    if {$clocked_flop ne ""} {
        set master [$clocked_flop getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cell_count
        incr flop_count
    }
    foreach inst $group {
        place_spare $inst $x $y
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cell_count
        if {![string match DFF* [$master getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    set_dont_touch ${prefix}_tie_lo
    incr group_count
}

puts "spares: $group_count groups on a [expr {$pitch / double($dbu)}] um grid, $cell_count cells with $flop_count flops and $group_count ties, [format %.1f $spare_area] um2"
