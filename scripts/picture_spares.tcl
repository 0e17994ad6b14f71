set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach ram {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32} {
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
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color white -size $font \
            [lindex [split [$inst getName] .] 0]
    }

    save_image -area [list -2 -8 [expr {$width + 2}] [expr {$height + 2}]] \
        -width $image_width $::env(IMAGE)
} false
