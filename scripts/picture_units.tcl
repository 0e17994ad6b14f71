set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {![info exists ::env(RAM_MASTERS)] || $::env(RAM_MASTERS) eq ""} {
    error "RAM_MASTERS is not set"
}
foreach ram $::env(RAM_MASTERS) {
    read_lef $platform/lef/$ram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# units from the names that synthesis kept
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set id [$inst getId]
    set cell($id) $inst
    if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
        set unit_of($id) $unit
        incr named($unit)
    } elseif {[regexp {\$_} [$inst getName]]} {
        set unit_of($id) top
    }
}

# the group clock gates at the top hold a cell or two each
foreach id [array names unit_of] {
    if {[info exists named($unit_of($id))] && $named($unit_of($id)) < 10} {
        set unit_of($id) top
    }
}

# Gates, repair buffers and hold buffers lost their names, so each takes the
# unit that most of its neighbours on small nets belong to. Clock, reset and
# scan nets reach every unit and are left out.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
    set members {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {[info exists cell($id)]} { lappend members $id }
    }
    foreach id $members {
        foreach other $members {
            if {$other != $id} { lappend neighbours($id) $other }
        }
    }
}
for {set pass 0} {$pass < 30} {incr pass} {
    set changed 0
    foreach id [array names cell] {
        if {[info exists unit_of($id)] || ![info exists neighbours($id)]} continue
        array unset votes
        foreach other $neighbours($id) {
            if {[info exists unit_of($other)]} { incr votes($unit_of($other)) }
        }
        set best ""
        foreach {unit tally} [array get votes] {
            if {$best eq "" || $tally > $votes($best)} { set best $unit }
        }
        if {$best ne ""} {
            set unit_of($id) $best
            incr changed
        }
    }
    if {$changed == 0} break
}

# one module a unit, so that the module view colours it; the module view picks
# colours in the order of creation, so units are created by name
foreach id [array names unit_of] {
    lappend unit_cells($unit_of($id)) $id
}
set top [$block getTopModule]
foreach unit [lsort [array names unit_cells]] {
    set module($unit) [odb::dbModule_create $block "unit_$unit"]
    if {$module($unit) eq "NULL"} { error "no module for $unit" }
    odb::dbModInst_create $top $module($unit) $unit
    set sum_x($unit) 0.0
    foreach id $unit_cells($unit) {
        $module($unit) addInst $cell($id)
        set sum_x($unit) [expr {$sum_x($unit) + [[$cell($id) getBBox] xMin]}]
    }
    set count($unit) [llength $unit_cells($unit)]
}
if {[array size module] == 0} {
    error "no cell in $::env(DEF) carries a unit name"
}
set unassigned [expr {[array size cell] - [array size unit_of]}]
puts "units: [array size module], cells without a unit: $unassigned"

# legend in data-flow order, west to east by the mean x of each unit
set units {}
foreach unit [array names module] {
    lappend units [list $unit [expr {$sum_x($unit) / $count($unit)}]]
}
set units [lmap entry [lsort -real -index 1 $units] {lindex $entry 0}]

set image_width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set font [expr {max(7, $image_width / 110)}]

# The legend's swatches are rows of buffers placed below the die and added to
# each unit's module, because the module view picks its own colours. The
# database is never written.
set swatch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set row_height [$swatch_master getHeight]
set columns 4
set entry_width [expr {$width / $columns}]
set entry_height 9.0
set index 0
foreach unit $units {
    set x [expr {($index % $columns) * $entry_width + 2.0}]
    set y [expr {-($index / $columns + 1) * $entry_height}]
    for {set row 0} {$row < 22} {incr row} {
        for {set column 0} {$column < 20} {incr column} {
            set swatch [odb::dbInst_create $block $swatch_master "legend_${unit}_${row}_$column"]
            $swatch setLocation [expr {round($x * $dbu) + $column * [$swatch_master getWidth]}] \
                [expr {round($y * $dbu) + $row * $row_height}]
            $swatch setPlacementStatus PLACED
            $module($unit) addInst $swatch
        }
    }
    set text $unit
    if {$image_width >= 1000} { append text " ($count($unit) cells)" }
    lappend legend [list [expr {$x + 8.0}] [expr {$y + 3.0}] $text]
    incr index
}
set legend_bottom [expr {-(($index + $columns - 1) / $columns) * $entry_height - 2.0}]

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    foreach entry $legend {
        lassign $entry x y text
        add_label -position [list $x $y] -anchor "left center" -color white -size $font $text
    }

    # A ram in two halves is named on two lines, the ram above the half, in a
    # font small enough to fit the half's width. A character is taken as 0.75
    # of the font size wide, and a name that would cover one already placed
    # moves down a line at a time.
    set pixels_per_micron [expr {$image_width / ($width + 4.0)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set ram_width [ord::dbu_to_microns [$box getDX]]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set lines [split [regsub {\.u_macro$} [$inst getName] {}] .]
        set characters [tcl::mathfunc::max {*}[lmap line $lines {string length $line}]]
        set size $font
        set anchor center
        if {$ram_width < 20 && [llength $lines] > 1} {
            set size [expr {max(6, min($font, int($ram_width * $pixels_per_micron / (0.75 * $characters))))}]
        } elseif {$ram_width < 20} {
            set x [ord::dbu_to_microns [$box xMax]]
            set anchor "right center"
        }
        set text_width [expr {0.75 * $size * $characters / $pixels_per_micron}]
        set line_height [expr {1.4 * $size / $pixels_per_micron}]
        set text_left [expr {$anchor eq "center" ? $x - $text_width / 2 : $x - $text_width}]
        set text_right [expr {$text_left + $text_width}]
        set first_line [expr {$y + $line_height * ([llength $lines] - 1) / 2.0}]
        while 1 {
            set text_top [expr {$first_line + $line_height / 2}]
            set text_bottom [expr {$text_top - $line_height * [llength $lines]}]
            set covered 0
            foreach area $taken {
                lassign $area u0 v0 u1 v1
                if {$text_left < $u1 && $text_right > $u0 && $text_bottom < $v1 && $text_top > $v0} { set covered 1 }
            }
            if {!$covered} break
            set first_line [expr {$first_line - $line_height}]
        }
        lappend taken [list $text_left $text_bottom $text_right $text_top]
        foreach line $lines {
            add_label -position [list $x $first_line] -anchor $anchor -color white -size $size $line
            set first_line [expr {$first_line - $line_height}]
        }
    }

    save_image -area [list -2 $legend_bottom [expr {$width + 2}] [expr {$height + 2}]] \
        -width $image_width $::env(IMAGE)
} false
