# ram placement. MACRO_ARRANGEMENT picks one of the arrangements below, each
# written for the outline and the interface edges of its part: three_columns
# (the default) is the 1.1 GHz part's and the grade's, columns and rows are the
# square slot's, stacked and across the 128-bit ram part's. Every ram is found
# by its instance name, and every place is reckoned from the core's edges and
# the rams' own sizes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

proc find_ram {role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${role}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one ram for $role, found [llength $found]"
    }
    return [lindex $found 0]
}

# the pins are on m4 at the left edge of the master, so r0 and mx face them west
# and my and r180 face them east. Origins go on the 48 nm m4 pitch so that every
# pin meets a track; a master flipped upside down (mx, r180) puts its pins 24 nm
# off the tracks there, so its origin goes 24 nm up from the pitch.
proc put_ram {role x y orientation} {
    set inst [find_ram $role]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch 0.048
    set x [expr {floor($x / $pitch) * $pitch}]
    if {$orientation in {MX R180}} {
        set y [expr {floor(($y - $pitch / 2) / $pitch) * $pitch + $pitch / 2}]
    } else {
        set y [expr {floor($y / $pitch) * $pitch}]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

proc ram_box {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc ram_height {role} {
    set inst [find_ram $role]
    return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ram_width {role} {
    set inst [find_ram $role]
    return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The slivers between stacked rams are too short for tapped rows. With
# to_edges, a sliver that ends within a site of the core's edge is blocked up
# to it, since the row's end cap stands there.
proc block_slivers {pairs {to_edges 0}} {
    global core_left core_right
    foreach {south north} $pairs {
        lassign [ram_box [find_ram $south]] left bottom right top
        set ceiling [lindex [ram_box [find_ram $north]] 1]
        if {$to_edges && $left - $core_left < 0.054} { set left $core_left }
        if {$to_edges && $core_right - $right < 0.054} { set right $core_right }
        create_blockage -region [list $left $top $right $ceiling]
    }
}

# The square slot's arrangements follow the data flow of its edges: pixels in
# at the south, the frame-store read port at the west, the match stream out at
# the north. They stop on any other set of edges (PIN_EDGES, which the pin
# script reads too).
proc interface_edge {unit} {
    if {![info exists ::env(PIN_EDGES)]} {
        error "macros: the arrangement $::env(MACRO_ARRANGEMENT) needs PIN_EDGES"
    }
    foreach {edge layer anchor patterns} $::env(PIN_EDGES) {
        if {$anchor eq $unit} {
            return $edge
        }
    }
    error "macros: PIN_EDGES names no edge for $unit"
}
proc require_edges {arrangement} {
    foreach {unit edge} {u_pixel_in south u_patch_fetch west u_match_out north} {
        if {[interface_edge $unit] ne $edge} {
            error "macros: arrangement $arrangement wants the $unit interface on the $edge edge; PIN_EDGES puts it on the [interface_edge $unit] edge"
        }
    }
}

set arrangement three_columns
if {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne ""} {
    set arrangement $::env(MACRO_ARRANGEMENT)
}
# the channel in front of a pin edge that faces logic, in um
set front_end 48.0
set suppression 28.0
set fetch 24.0
set match_channel 24.0

switch $arrangement {
three_columns {
    # rams in three columns of two, with the patch ram and the position rams in the channels
    # columns
    set column_a $core_left
    set column_b [expr {$core_left + 0.283 * $core_width}]
    set column_c [expr {$core_left + 0.671 * $core_width}]

    put_ram u_line_ram0 $column_a $core_bottom MY
    put_ram u_line_ram1 $column_a [expr {$core_top - [ram_height u_line_ram1]}] MY
    put_ram u_line_ram2 $column_b $core_bottom R0
    put_ram u_score_ram $column_b [expr {$core_top - [ram_height u_score_ram]}] MY
    put_ram u_desc_ram0 $column_c $core_bottom MY
    put_ram u_desc_ram1 $column_c [expr {$core_top - [ram_height u_desc_ram1]}] MY

    # patch ram under the read port, midway between columns b and c
    set channel_left [lindex [ram_box [find_ram u_score_ram]] 2]
    set channel_right [lindex [ram_box [find_ram u_desc_ram1]] 0]
    set patch_x [expr {($channel_left + $channel_right - [ram_width u_patch_ram]) / 2}]
    put_ram u_patch_ram $patch_x [expr {$core_top - [ram_height u_patch_ram]}] MY

    # position rams at the east edge, pins facing the match output logic
    set pos_x [expr {$core_right - [ram_width u_pos_ram0]}]
    put_ram u_pos_ram0 $pos_x [expr {$core_top - [ram_height u_pos_ram0]}] R0
    put_ram u_pos_ram1 $pos_x $core_bottom R0


    block_slivers {u_line_ram0 u_line_ram1 u_line_ram2 u_score_ram u_desc_ram0 u_desc_ram1}
}
columns {
    # A: columns. The line rams stand at the west edge, facing east across
    # the front-end channel to u_line_ram2, which faces west; the score ram
    # stands on u_line_ram2 and faces east into the suppression and matching
    # logic. The descriptor rams stand at the east edge facing west, so the
    # lanes lie between the score ram and them. The patch ram stands over the
    # score ram, facing west, so that the fetch logic and the descriptor's row
    # register lie in the north-west band between it and the read port's pins,
    # which opens south into the front-end channel. The position rams face
    # each other across the match output logic in the north-east, under the
    # match pins.
    require_edges columns
    set big [ram_height u_line_ram0]
    set wide [ram_width u_line_ram0]
    # Stacked rams that abut leave the pins at the lower one's top corner no
    # spacing to the upper one's obstruction, so the router cannot close
    # there. The height that column b leaves over its three rams is split
    # into two equal gaps, and every stack takes that gap.
    set stack_gap [expr {($core_top - $core_bottom - 2 * $big - [ram_height u_patch_ram]) / 2}]
    set upper [expr {$core_bottom + $big + $stack_gap}]
    put_ram u_line_ram0 $core_left $core_bottom MY
    put_ram u_line_ram1 $core_left $upper MY
    set column_b [expr {$core_left + $wide + $front_end}]
    put_ram u_line_ram2 $column_b $core_bottom R0
    put_ram u_score_ram $column_b $upper MY
    set column_c [expr {$core_right - [ram_width u_desc_ram0]}]
    put_ram u_desc_ram0 $column_c $core_bottom R0
    put_ram u_desc_ram1 $column_c $upper R0
    put_ram u_patch_ram $column_b [expr {$core_top - [ram_height u_patch_ram]}] R0
    set pos_width [ram_width u_pos_ram1]
    set pos_y [expr {$core_top - [ram_height u_pos_ram1]}]
    put_ram u_pos_ram1 [expr {$core_right - $pos_width}] $pos_y R0
    put_ram u_pos_ram0 [expr {$core_right - 2 * $pos_width - $match_channel}] $pos_y MY
    block_slivers {u_line_ram0 u_line_ram1 u_line_ram2 u_score_ram u_desc_ram0 u_desc_ram1}
}
rows {
    # B: rows. The south row holds the line rams and the score ram: u_line_ram0
    # faces u_line_ram1 across the front-end channel over the pixel pins,
    # u_line_ram2 stands back to back with u_line_ram1 and faces the score ram
    # across the suppression channel. The patch ram stands off the west edge at
    # mid-height, facing the fetch logic and the read port's pins. The north
    # row holds the descriptor rams facing each other across the lanes, and
    # the position rams at the north-east corner facing the match output logic
    # beside the lanes' east end.
    require_edges rows
    set wide [ram_width u_line_ram0]
    set big [ram_height u_line_ram0]
    put_ram u_line_ram0 $core_left $core_bottom MY
    set x [expr {$core_left + $wide + $front_end}]
    put_ram u_line_ram1 $x $core_bottom R0
    put_ram u_line_ram2 [expr {$x + $wide}] $core_bottom MY
    put_ram u_score_ram [expr {$x + 2 * $wide + $suppression}] $core_bottom R0
    set north [expr {$core_top - $big}]
    set middle [expr {($core_bottom + $big + $north - [ram_height u_patch_ram]) / 2}]
    put_ram u_patch_ram [expr {$core_left + $fetch}] $middle R0
    set pos_width [ram_width u_pos_ram0]
    set pos_x [expr {$core_right - $pos_width}]
    put_ram u_pos_ram0 $pos_x [expr {$core_top - [ram_height u_pos_ram0]}] R0
    set stack_gap 2.4
    put_ram u_pos_ram1 $pos_x [expr {$core_top - 2 * [ram_height u_pos_ram1] - $stack_gap}] R0
    set desc1_x [expr {$pos_x - $match_channel - $wide}]
    put_ram u_desc_ram1 $desc1_x $north R0
    put_ram u_desc_ram0 [expr {$core_left + $fetch + $wide}] $north MY
    block_slivers {u_pos_ram1 u_pos_ram0}
}
stacked -
across {
    # The 128-bit ram part: each 256x256 is two 256x128 halves (u_low, u_high),
    # which stand in six columns of two around three channels, in the 1.1 GHz
    # part's outline and edges. From the west: u_line_ram0 at the edge facing
    # east, the front-end channel, u_line_ram1 facing west back to back with
    # u_line_ram2 facing east, the middle channel, u_score_ram facing west back
    # to back with u_desc_ram0 facing east, the lanes' channel, and u_desc_ram1
    # flush with the east edge facing west. The match pins pass through the
    # gap at its mid-height. The patch ram stands in the middle channel under
    # the read port's pins, low enough to leave the fetch logic a band beneath
    # them, and the position rams stand stacked at its south end.
    #
    # stacked: the halves of a ram share a column, u_low south, and u_high
    # north upside down, so that both address rows meet at mid-height. across:
    # the line rams 0 and 1 and the descriptor rams are split across their
    # channel, u_low west and u_high east, line ram 0 and descriptor ram 0 in
    # the south slots; line ram 2 and the score ram stay stacked.
    set wide [ram_width u_line_ram0.u_low]
    set big [ram_height u_line_ram0.u_low]
    set back_to_back 2.35
    set front_end 40.0
    set lanes 67.4
    set pin_channel 20.0
    set fetch_band 24.0
    set upper [expr {$core_top - $big}]
    set column_1 $core_left
    set column_2 [expr {$column_1 + $wide + $front_end}]
    # rounded up to the grid, so that back-to-back columns keep the whole gap
    set column_3 [expr {ceil(($column_2 + $wide + $back_to_back) / 0.048) * 0.048}]
    set column_6 [expr {$core_right - $wide}]
    set column_5 [expr {$column_6 - $lanes - $wide}]
    set column_4 [expr {$column_5 - $back_to_back - $wide}]

    # each column: x, the ram in its south and north slots, and whether its pins face east
    set columns [list \
        $column_3 u_line_ram2.u_low u_line_ram2.u_high 1 \
        $column_4 u_score_ram.u_low u_score_ram.u_high 0]
    if {$arrangement eq "stacked"} {
        lappend columns \
            $column_1 u_line_ram0.u_low u_line_ram0.u_high 1 \
            $column_2 u_line_ram1.u_low u_line_ram1.u_high 0 \
            $column_5 u_desc_ram0.u_low u_desc_ram0.u_high 1 \
            $column_6 u_desc_ram1.u_low u_desc_ram1.u_high 0
    } else {
        lappend columns \
            $column_1 u_line_ram0.u_low u_line_ram1.u_low 1 \
            $column_2 u_line_ram0.u_high u_line_ram1.u_high 0 \
            $column_5 u_desc_ram0.u_low u_desc_ram1.u_low 1 \
            $column_6 u_desc_ram0.u_high u_desc_ram1.u_high 0
    }
    set slivers {}
    set south_of [dict create]
    foreach {x south north east} $columns {
        dict set south_of $x $south
        # a half above its twin is turned upside down to bring the two address
        # rows together; halves of two rams keep their address rows at the top
        set twins [expr {[lindex [split $south .] 0] eq [lindex [split $north .] 0]}]
        put_ram $south $x $core_bottom [expr {$east ? "MY" : "R0"}]
        if {$twins} {
            put_ram $north $x $upper [expr {$east ? "R180" : "MX"}]
        } else {
            put_ram $north $x $upper [expr {$east ? "MY" : "R0"}]
        }
        lappend slivers $south $north
    }

    # patch ram: pins east across a pin channel to the score ram's, its back a
    # pin channel or more from line ram 2's, and the fetch band above it
    set score_left [lindex [ram_box [find_ram u_score_ram.u_low]] 0]
    set patch_x [expr {$score_left - $pin_channel - [ram_width u_patch_ram]}]
    set line_ram2_right [lindex [ram_box [find_ram u_line_ram2.u_low]] 2]
    if {$patch_x - $line_ram2_right < $pin_channel} {
        error [format "macros: the middle channel leaves %.2f um behind the patch ram, under %.1f" \
            [expr {$patch_x - $line_ram2_right}] $pin_channel]
    }
    put_ram u_patch_ram $patch_x [expr {$core_top - $fetch_band - [ram_height u_patch_ram]}] MY

    # position rams stacked at the south end, pins east toward the match
    # logic, their backs a pin channel from line ram 2's pins
    set pos_x [expr {$line_ram2_right + $pin_channel}]
    set pos_upper [expr {ceil(($core_bottom + [ram_height u_pos_ram0] + $back_to_back) / 0.048) * 0.048}]
    put_ram u_pos_ram0 $pos_x $core_bottom MY
    put_ram u_pos_ram1 $pos_x $pos_upper MY
    lappend slivers u_pos_ram0 u_pos_ram1
    block_slivers $slivers 1

    # the mid-height rows that cross the gap between back-to-back columns
    # are as far from a tap as the slivers, so they are blocked too
    foreach {west east} [list $column_2 $column_3 $column_4 $column_5] {
        lassign [ram_box [find_ram [dict get $south_of $west]]] left bottom right top
        set gap_right [lindex [ram_box [find_ram [dict get $south_of $east]]] 0]
        create_blockage -region [list $right $top $gap_right [expr {$top + $core_top - $core_bottom - 2 * $big}]]
    }
}
default {
    error "macros: no arrangement $arrangement"
}
}
puts "macros: arrangement $arrangement"

# soft keep-outs at every pin edge: global placement leaves them to the pin wires,
# and repair can still put the hold buffers of the ram inputs there
set keep_out 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [ram_box $inst] left bottom right top
    if {[$inst getOrient] in {MY R180}} {
        set edge [list $right $bottom [expr {min($right + $keep_out, $core_right)}] $top]
    } else {
        set edge [list [expr {max($left - $keep_out, $core_left)}] $bottom $left $top]
    }
    create_blockage -region $edge -soft
}
