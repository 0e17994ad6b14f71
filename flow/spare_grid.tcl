# The grid points of the spare groups: a square grid of the given pitch (in
# database units) over the standard-cell area, which is the core less each
# macro and its clearance, and less the hard placement blockages between the
# macros. The grid starts half a pitch in from the core's lower left corner,
# or, with SPARE_GRID_CENTRED, is centred on the core, so that it leaves the
# same margin on every side. Each point is {row column x y}.

proc spare_grid_points {block pitch keep_out} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set columns [expr {([$core dx] - $pitch / 2) / $pitch + 1}]
    set rows [expr {([$core dy] - $pitch / 2) / $pitch + 1}]
    set x0 [expr {[$core xMin] + $pitch / 2}]
    set y0 [expr {[$core yMin] + $pitch / 2}]
    if {[info exists ::env(SPARE_GRID_CENTRED)] && $::env(SPARE_GRID_CENTRED)} {
        set columns [expr {[$core dx] / $pitch}]
        set rows [expr {[$core dy] / $pitch}]
        set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
        set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
    }
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            if {$x > [$core xMax] - $dbu || $y > [$core yMax] - $dbu} continue
            set kept 1
            foreach box $macro_boxes {
                lassign $box left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set kept 0
                    break
                }
            }
            if {$kept} {
                lappend points [list $row $column $x $y]
            }
        }
    }
    return $points
}
