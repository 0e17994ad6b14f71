set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(RAM_MASTERS)] || $::env(RAM_MASTERS) eq ""} {
    error "channel density: RAM_MASTERS is not set"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach ram $::env(RAM_MASTERS) {
    read_lef $platform/lef/$ram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set least_column_height [expr {80 * $dbu}]
set least_channel_width [expr {5 * $dbu}]
set halo [expr {2 * $dbu}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc square_microns {value} {
    global dbu
    expr {double($value) / $dbu / $dbu}
}

# area of the union of rectangles {x0 y0 x1 y1}, over the grid of their edges
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box u0 v0 u1 v1
                if {$u0 <= $x0 && $u1 >= $x1 && $v0 <= $y0 && $v1 >= $y1} {
                    incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# placed macros, and placed cells by their centre
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    set type [$master getType]
    set physical [expr {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]}]
    if {![regexp {^([^.]+)\.} [$inst getName] -> unit]} {
        set unit top
    }
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box getDX] * [$box getDY]}] $physical $unit]
}
if {[llength $macros] == 0} {
    error "channel density: no placed macros in $::env(DEF)"
}
if {[llength [lsearch -all -index 2 $cells 0]] == 0} {
    error "channel density: no placed standard cells in $::env(DEF)"
}

# columns: tall rams that overlap in x, west to east
set columns {}
foreach macro [lsort -integer -index 1 $macros] {
    lassign $macro name x0 y0 x1 y1
    if {$y1 - $y0 < $least_column_height} continue
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
        lassign [lindex $columns end] left right names
        lset columns end [list $left [expr {max($right, $x1)}] [lappend names $name]]
    } else {
        lappend columns [list $x0 $x1 [list $name]]
    }
}
if {[llength $columns] == 0} {
    error "channel density: no ram of 80 um or taller in $::env(DEF)"
}
set index 0
foreach column $columns {
    lassign $column left right names
    incr index
    puts [format "column %d: x %.2f to %.2f, %s" $index [microns $left] [microns $right] [join [lsort $names] " "]]
}

# Hard blockages only. Soft keep-outs stay in the free area, since detailed
# placement may still fill them.
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# channels between the core edges and the columns
set edges [list $core_left "west edge"]
set index 0
foreach column $columns {
    incr index
    lassign $column left right
    lappend edges $left "column $index" $right "column $index"
}
lappend edges $core_right "east edge"
set total_free 0
set total_cells 0
set channel_count 0
set densest ""
foreach {left left_name right right_name} $edges {
    if {$right - $left <= $least_channel_width} continue
    incr channel_count

    # free area: less the macros inside with their halo, and hard blockages
    set taken {}
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $right} continue
        lappend taken [list [expr {max($left, $x0 - $halo)}] [expr {max($core_bottom, $y0 - $halo)}] \
            [expr {min($right, $x1 + $halo)}] [expr {min($core_top, $y1 + $halo)}]]
    }
    foreach box $blockages {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $right || $y1 <= $core_bottom || $y0 >= $core_top} continue
        lappend taken [list [expr {max($left, $x0)}] [expr {max($core_bottom, $y0)}] \
            [expr {min($right, $x1)}] [expr {min($core_top, $y1)}]]
    }
    set free [expr {($right - $left) * ($core_top - $core_bottom) - [union_area $taken]}]

    # cells whose centre lies in the channel, taps, end caps and fillers apart
    set area 0
    set physical_area 0
    array unset unit_area
    foreach cell $cells {
        lassign $cell centre cell_area physical unit
        if {$centre < $left || $centre >= $right} continue
        if {$physical} {
            incr physical_area $cell_area
        } else {
            incr area $cell_area
            incr unit_area($unit) $cell_area
        }
    }
    set density [expr {$free > 0 ? 100.0 * $area / $free : 0.0}]
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [array get unit_area]]
    set leaders [lmap {unit unit_total} [lrange $ranked 0 5] {format "%s %.1f" $unit [square_microns $unit_total]}]
    set name "$left_name to $right_name"
    puts [format "channel %s: x %.2f to %.2f (%.2f um), free %.1f um2, cells %.1f um2 (taps, end caps and fillers %.1f apart), density %.1f%%, units by area %s" \
        $name [microns $left] [microns $right] [microns [expr {$right - $left}]] [square_microns $free] \
        [square_microns $area] [square_microns $physical_area] $density [expr {[llength $leaders] ? [join $leaders ", "] : "none"}]]
    set total_free [expr {$total_free + $free}]
    set total_cells [expr {$total_cells + $area}]
    if {$densest eq "" || $density > [lindex $densest 1]} {
        set densest [list $name $density]
    }
}
if {$channel_count == 0} {
    error "channel density: no channel wider than [microns $least_channel_width] um in $::env(DEF)"
}
set all_cells 0
foreach cell $cells {
    if {![lindex $cell 2]} { incr all_cells [lindex $cell 1] }
}
puts [format "channel density: %d channels, %d columns, cells %.1f of %.1f um2 free, %.1f%%, densest %s at %.1f%%, %.1f um2 of cells outside the channels" \
    $channel_count [llength $columns] [square_microns $total_cells] [square_microns $total_free] \
    [expr {100.0 * $total_cells / $total_free}] {*}$densest [square_microns [expr {$all_cells - $total_cells}]]]
