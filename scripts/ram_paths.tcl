# worst slack into and out of every ram: setup at ss, hold at ss and ff, each
# with the register at the far end (STAGE: 3_place on estimated wires, 5_1_grt
# on global routes, 6_final extracted)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCAN_EN_FREE)
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# worst path of a selection: slack (the design's time unit, ps) and the pin at its other end
proc worst {side corner args} {
    set found [list "" ""]
    foreach path [find_timing_paths {*}$args -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || ([lindex $found 0] ne "" && $slack >= [lindex $found 0])} continue
        if {[lsearch $args -to] >= 0} {
            set far [get_full_name [get_property $path startpoint]]
        } else {
            set far [get_full_name [get_property $path endpoint]]
        }
        set found [list $slack $far]
    }
    if {[lindex $found 0] eq ""} {
        error "ram paths: no timed path for $args"
    }
    return $found
}

puts [format "%s: worst slack into and out of each ram (ps)" $stage]
puts [format "%-22s %9s %9s %9s %9s  %s" ram setup_in setup_out hold_in hold_out "worst setup path"]
set count 0
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]] {
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    lassign [worst max slow -to $inputs] setup_in from
    lassign [worst max slow -through $outputs] setup_out to
    set hold_in ""
    set hold_out ""
    foreach corner {slow fast} {
        set value [lindex [worst min $corner -to $inputs] 0]
        if {$hold_in eq "" || $value < $hold_in} { set hold_in $value }
        set value [lindex [worst min $corner -through $outputs] 0]
        if {$hold_out eq "" || $value < $hold_out} { set hold_out $value }
    }
    if {$setup_in < $setup_out} {
        set path "$from -> $inst"
    } else {
        set path "$inst -> $to"
    }
    puts [format "%-22s %9.1f %9.1f %9.1f %9.1f  %s" $inst $setup_in $setup_out $hold_in $hold_out $path]
    incr count
}
if {!$count} {
    error "ram paths: no ram in the design"
}
