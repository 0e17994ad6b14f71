# pins by interface, on the edges that face their logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ram_box {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    error "no ram matches $pattern"
}

proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return $names
}

# west, in the gap between the line rams of column a, where wires pass on m4
set west_bottom [expr {[lindex [ram_box u_line_ram0*] 3] + 0.5}]
set west_top [expr {[lindex [ram_box u_line_ram1*] 1] - 0.5}]
set west_ports [port_names {clk rst_n s_axis_pix_* scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_ports -region left:$west_bottom-$west_top

# north, over the fetch logic between columns b and c
set north_left [lindex [ram_box u_score_ram*] 2]
set north_right [lindex [ram_box u_desc_ram1*] 0]
set north_ports [port_names {m_axi_fs_*}]
set_io_pin_constraint -pin_names $north_ports -region top:$north_left-$north_right

# east, between the position rams
set east_bottom [expr {[lindex [ram_box u_pos_ram1*] 3] + 0.5}]
set east_top [expr {[lindex [ram_box u_pos_ram0*] 1] - 0.5}]
set east_ports [port_names {m_axis_match_*}]
set_io_pin_constraint -pin_names $east_ports -region right:$east_bottom-$east_top

set sided [concat $west_ports $north_ports $east_ports]
set missing [lmap term [$block getBTerms] {
    if {[$term getName] in $sided || [$term getSigType] in {POWER GROUND}} continue
    $term getName
}]
if {[llength $missing]} {
    error "ports without an edge: $missing"
}
