# rams in three columns of two, with the patch ram and the position rams in the channels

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

# the pins are on m4 at the left edge of the master, so r0 faces them west and my
# faces them east. Origins go on the 48 nm m4 pitch so that every pin meets a track.
proc put_ram {role x y orientation} {
    set inst [find_ram $role]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch 0.048
    set x [expr {floor($x / $pitch) * $pitch}]
    set y [expr {floor($y / $pitch) * $pitch}]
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

# the slivers between the rams of a column are too short for tapped rows
foreach {south north} {u_line_ram0 u_line_ram1 u_line_ram2 u_score_ram u_desc_ram0 u_desc_ram1} {
    lassign [ram_box [find_ram $south]] left bottom right top
    set ceiling [lindex [ram_box [find_ram $north]] 1]
    create_blockage -region [list $left $top $right $ceiling]
}

# soft keep-outs at every pin edge: global placement leaves them to the pin wires,
# and repair can still put the hold buffers of the ram inputs there
set keep_out 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [ram_box $inst] left bottom right top
    if {[$inst getOrient] eq "MY"} {
        set edge [list $right $bottom [expr {min($right + $keep_out, $core_right)}] $top]
    } else {
        set edge [list [expr {max($left - $keep_out, $core_left)}] $bottom $left $top]
    }
    create_blockage -region $edge -soft
}
