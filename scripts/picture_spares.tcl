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

# spares in use have an input off their group's tie
proc in_use {inst} {
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        if {![string match spare_*_tie_lo [[$pin getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# the module view colours by module, so the other cells go into one of their own
set top [$block getTopModule]
set cell_module [odb::dbModule_create $block cells]
odb::dbModInst_create $top $cell_module cells
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    $cell_module addInst $inst
}
set free_module [odb::dbModule_create $block spares_free]
odb::dbModInst_create $top $free_module spares_free
set used_module [odb::dbModule_create $block spares_used]
odb::dbModInst_create $top $used_module spares_used
set free 0
set used 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[in_use $inst]} {
        $used_module addInst $inst
        incr used
    } else {
        $free_module addInst $inst
        incr free
    }
}
if {$free + $used == 0} {
    error "no spare cell in $::env(DEF)"
}
puts "spares: $free free, $used in use"

set image_width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set font [expr {max(7, $image_width / 110)}]

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    add_label -position [list 2 -4] -anchor "left center" -color white -size $font \
        "spare groups: $free free cells, $used in use by the revision (marked)"
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![in_use $inst]} continue
        lassign [$inst getLocation] x y
        add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -anchor center \
            -color white -size [expr {$font + 4}] "x"
    }

    # A ram in two halves is named on two lines, in a font that fits the half.
    # A character is taken as 0.75 of the font size wide, and a name that
    # would cover one already placed moves down a line at a time.
    set pixels_per_micron [expr {$image_width / ($width + 4.0)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set lines [split [regsub {\.u_macro$} [$inst getName] {}] .]
        set characters [tcl::mathfunc::max {*}[lmap line $lines {string length $line}]]
        set size $font
        if {[llength $lines] > 1} {
            set fit [expr {int([ord::dbu_to_microns [$box getDX]] * $pixels_per_micron / (0.75 * $characters))}]
            set size [expr {max(6, min($font, $fit))}]
        }
        set text_width [expr {0.75 * $size * $characters / $pixels_per_micron}]
        set line_height [expr {1.4 * $size / $pixels_per_micron}]
        set text_left [expr {$x - $text_width / 2}]
        set text_right [expr {$x + $text_width / 2}]
        set y [expr {$y + $line_height * ([llength $lines] - 1) / 2.0}]
        while 1 {
            set text_top [expr {$y + $line_height / 2}]
            set text_bottom [expr {$text_top - $line_height * [llength $lines]}]
            set covered 0
            foreach area $taken {
                lassign $area u0 v0 u1 v1
                if {$text_left < $u1 && $text_right > $u0 && $text_bottom < $v1 && $text_top > $v0} { set covered 1 }
            }
            if {!$covered} break
            set y [expr {$y - $line_height}]
        }
        lappend taken [list $text_left $text_bottom $text_right $text_top]
        foreach line $lines {
            add_label -position [list $x $y] -anchor center -color white -size $size $line
            set y [expr {$y - $line_height}]
        }
    }

    save_image -area [list -2 -8 [expr {$width + 2}] [expr {$height + 2}]] \
        -width $image_width $::env(IMAGE)
} false
