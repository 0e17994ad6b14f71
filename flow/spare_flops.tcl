# After global placement: the broadcast's clone candidates (flow/clone.tcl),
# then, with SPARE_FLOPS_CLOCKED, the spare flops of the spare groups, put in
# now so that the clock tree takes them in. A revision that uses one then
# changes its data wiring alone and leaves the clock nets as they are. Each
# flop stands at the grid point of its group (flow/spare_grid.tcl; every
# SPARE_FLOP_EVERY-th group, as flow/spares.tcl counts them), clocked from
# the clock port's net, with its data input on a tie cell of its own; its
# output is left open. The tie and its net are dont_touch; the flop is left
# free, since the tree builder stops on a dont_touch flop. The detailed
# placement that follows makes their places legal; the rest of each group
# goes in after routing (flow/spares.tcl).

source [file join [file dirname [info script]] clone.tcl]

if {[info exists ::env(SPARE_FLOPS_CLOCKED)] && $::env(SPARE_FLOPS_CLOCKED)} {
    source [file join [file dirname [info script]] spare_grid.tcl]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
    set keep_out [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
    set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
        error "spare flops: no flop or tie master"
    }
    set clock_term [$block findBTerm clk]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        error "spare flops: no net on the clk port"
    }
    set clock_net [$clock_term getNet]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set first_row [[lindex [$block getRows] 0] getBBox]
    set count 0
    set group 0
    foreach point [spare_grid_points $block $pitch $keep_out] {
        lassign $point row column x y
        if {$group % $::env(SPARE_FLOP_EVERY) == 0} {
            set prefix [format "spare_r%02d_c%02d" $row $column]
            set y [expr {[$first_row yMin] + (($y - [$first_row yMin]) / $row_height) * $row_height}]
            set flop [odb::dbInst_create $block $flop_master ${prefix}_dff]
            set tie [odb::dbInst_create $block $tie_master ${prefix}_dff_tie]
            set tie_net [odb::dbNet_create $block ${prefix}_dff_tie_lo]
            [$tie findITerm L] connect $tie_net
            [$flop findITerm D] connect $tie_net
            [$flop findITerm CLK] connect $clock_net
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            $tie setLocation [expr {$x + [$flop_master getWidth]}] $y
            $tie setPlacementStatus PLACED
            set_dont_touch [$tie getName]
            set_dont_touch [$tie_net getName]
            incr count
        }
        incr group
    }
    puts "spare flops: $count clocked from [$clock_net getName], each with its own tie"
}
