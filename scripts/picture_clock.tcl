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

# clock nets as the tree builder marked them, and the cells that drive them
set clock_nets {}
set buffers {}
set gates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
        } else {
            lappend buffers [$inst getName]
        }
    }
}

if {[llength $clock_nets] == 0} {
    error "no clock nets in $::env(DEF): the tree is not built"
}

# a trunk net feeds other clock cells or a ram, a leaf net only registers
foreach name [concat $buffers $gates] { set driver($name) 1 }
set trunks {}
set leaves {}
foreach net $clock_nets {
    set kind leaves
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([info exists driver([$inst getName])] || [[$inst getMaster] isBlock])} {
            set kind trunks
            break
        }
    }
    lappend $kind [$net getName]
}
puts "clock nets: [llength $trunks] trunk and [llength $leaves] leaf, buffers: [llength $buffers], clock gates: [llength $gates]"

set image_width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set font [expr {max(7, $image_width / 110)}]

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    foreach name $trunks { gui::highlight_net $name 2 }

    # a clock cell is a few pixels wide at this scale, so each gets a marker
    foreach {names color} [list $buffers yellow $gates red] {
        foreach name $names {
            set box [[$block findInst $name] getBBox]
            add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                -anchor center -color $color -size [expr {max(5, $font / 2)}] "\u25cf"
        }
    }

    set x 2.0
    foreach {color text} [list \
        yellow "clock buffers ([llength $buffers])" \
        red "clock gates ([llength $gates])" \
        cyan "trunk nets ([llength $trunks]), leaf nets ([llength $leaves]) not drawn"] {
        add_label -position [list $x -4.0] -anchor "left center" -color $color -size $font $text
        set x [expr {$x + $width / 4}]
    }

    save_image -area [list -2 -8 [expr {$width + 2}] [expr {$height + 2}]] \
        -width $image_width $::env(IMAGE)
} false
