# holds the floorplan and the placed design to the plan's outline, macro, pin, scan and layer rules

# The part's own figures come from the Makefile: the most utilization at the
# floorplan, the core's aspect (width over height), the least core height,
# the least number of hard blockages between stacked rams, each edge's ports
# (CHECK_PIN_SIDES, edge and port patterns), the number of rams and their masters.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {CHECK_UTILIZATION_MOST CHECK_ASPECT CHECK_CORE_HEIGHT CHECK_SLIVERS CHECK_PIN_SIDES CHECK_RAMS RAM_MASTERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "floorplan check: $name is not set"
    }
}
set utilization_most $::env(CHECK_UTILIZATION_MOST)
set aspect_target $::env(CHECK_ASPECT)
set aspect_tolerance 0.01
set least_core_height $::env(CHECK_CORE_HEIGHT)
set least_slivers $::env(CHECK_SLIVERS)
set ram_count $::env(CHECK_RAMS)
set least_channel 20.0
set chain_count 8
set top_signal_layer M7
set failures 0

proc result {passed name detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach ram $::env(RAM_MASTERS) {
    read_lef $platform/lef/$ram.lef
}

# flow settings, from the part's configuration files in order; a later file's
# setting wins
foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    set settings [read $config]
    close $config
    regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer
    regexp -line {^export FLOORPLAN_CORE\s*=\s*(\S+)\s+(\S+)} $settings -> frozen_width frozen_height
}
if {![info exists top_layer]} {
    error "no MAX_ROUTING_LAYER in $::env(FLOW_CONFIG)"
}
result [expr {$top_layer eq $top_signal_layer}] routing_layers "signals end at $top_layer"
if {![info exists frozen_width]} {
    error "no FLOORPLAN_CORE in $::env(FLOW_CONFIG)"
}

# outline and utilization at the floorplan, before scan flops and repair
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] left bottom right top
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($width * $height)}]
set aspect [expr {$width / $height}]
# the outline is the part's own (for the 1.1 GHz part, the one fixed at RTL
# freeze from 54% at 1.6:1); a later netlist may fill it less, but not more
# than the plan's start
result [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] outline \
    [format "core %.3f x %.3f um (frozen %.3f x %.3f)" $width $height $frozen_width $frozen_height]
result [expr {$utilization <= $utilization_most}] utilization \
    [format "%.2f%% of the core (at most %.1f%%)" $utilization $utilization_most]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect [format "%.3f (width over height, %.2f wanted)" $aspect $aspect_target]
result [expr {$height >= $least_core_height}] core_height [format "%.1f um (at least %.0f)" $height $least_core_height]
odb::dbChip_destroy [[ord::get_db] getChip]

# placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] left bottom right top
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top

# macros: orientation, core, keep-outs, channels
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set soft {}
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_microns [$blockage getBBox]]
    } elseif {[$blockage getMaxDensity] == 0} {
        lappend hard [box_microns [$blockage getBBox]]
    }
}
result [expr {[llength $macros] == $ram_count}] macro_count \
    "[llength $macros] rams[expr {[llength $macros] == $ram_count ? "" : " ($ram_count wanted)"}]"

# M4 tracks of the placed block, along the layer's preferred direction
set m4 [[$block getTech] findLayer M4]
set m4_vertical [expr {[$m4 getDirection] eq "VERTICAL"}]
set grid [$block findTrackGrid $m4]
set m4_tracks [dict create]
if {$grid ne "NULL"} {
    foreach track [expr {$m4_vertical ? [$grid getGridX] : [$grid getGridY]}] {
        dict set m4_tracks $track 1
    }
}
if {[dict size $m4_tracks] == 0} {
    set m4_pitch [expr {$m4_vertical ? [$m4 getPitchX] : [$m4 getPitchY]}]
    set m4_offset [expr {$m4_vertical ? [$m4 getOffsetX] : [$m4 getOffsetY]}]
    puts [format "floorplan check: no M4 tracks in %s, so the tech pitch %.3f um from offset %.3f um stands in" \
        $::env(PLACED_DEF) [microns $m4_pitch] [microns $m4_offset]]
}
proc on_m4_track {coordinate} {
    global m4_tracks m4_pitch m4_offset
    if {[dict size $m4_tracks]} {
        return [dict exists $m4_tracks $coordinate]
    }
    expr {($coordinate - $m4_offset) % $m4_pitch == 0}
}

# Pin centres across the M4 direction, in the master's frame, are kept
# doubled, so that a centre half a unit off a track is not rounded onto it.
proc m4_pin_centres {master} {
    global m4 m4_vertical
    set centres {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                lappend centres [expr {$m4_vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            }
        }
    }
    return $centres
}

foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    result [expr {$orientation in {R0 MY MX R180}}] orientation/$name \
        [expr {$orientation in {MX R180} ? "$orientation, allowed with its M4 pins on tracks" : $orientation}]

    # A master mirrored across the tracks meets them only at origins of its
    # own, because its pins do not sit symmetrically, so a mirrored ram needs
    # every M4 pin on a track.
    set master [$inst getMaster]
    if {![info exists pin_centres([$master getName])]} {
        set pin_centres([$master getName]) [m4_pin_centres $master]
    }
    set transform [$inst getTransform]
    lassign [$transform getOffset] offset_x offset_y
    set offset [expr {$m4_vertical ? $offset_x : $offset_y}]
    set flipped [expr {$orientation in ($m4_vertical ? {MY R180} : {MX R180})}]
    set on_track 0
    foreach centre $pin_centres([$master getName]) {
        set placed [expr {$flipped ? 2 * $offset - $centre : 2 * $offset + $centre}]
        if {$placed % 2 == 0 && [on_m4_track [expr {$placed / 2}]]} { incr on_track }
    }
    set pin_count [llength $pin_centres([$master getName])]
    set detail "$on_track of $pin_count M4 pins on tracks"
    if {$on_track < $pin_count} {
        append detail [expr {$orientation in {R0 MY} ? " (not needed at $orientation)" : " (all needed at $orientation)"}]
    }
    result [expr {$pin_count > 0 && ($on_track == $pin_count || $orientation in {R0 MY})}] tracks/$name $detail
    result [expr {$x0 >= $left - 1e-3 && $y0 >= $bottom - 1e-3 && $x1 <= $right + 1e-3 && $y1 <= $top + 1e-3}] \
        inside/$name [format "(%.2f %.2f) (%.2f %.2f)" $x0 $y0 $x1 $y1]

    # the pins lie on the master's left edge, which my and r180 turn to the east
    if {$orientation in {MY R180}} {
        set edge $x1
        set side east
        set reach [expr {$right - $x1}]
    } else {
        set edge $x0
        set side west
        set reach [expr {$x0 - $left}]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_microns [$other getBBox]] u0 v0 u1 v1
        if {$v1 <= $y0 || $v0 >= $y1} continue
        if {$side eq "east" && $u0 >= $x1} { set reach [expr {min($reach, $u0 - $x1)}] }
        if {$side eq "west" && $u1 <= $x0} { set reach [expr {min($reach, $x0 - $u1)}] }
    }
    result [expr {$reach >= $least_channel}] channel/$name [format "%.1f um clear to the %s of the pins" $reach $side]
    set kept 0
    foreach area $soft {
        lassign $area a0 b0 a1 b1
        if {$b0 <= $y0 + 1e-3 && $b1 >= $y1 - 1e-3 && (abs($a0 - $edge) < 1e-3 || abs($a1 - $edge) < 1e-3)} {
            set kept 1
        }
    }
    result $kept keep_out/$name "keep-out along the $side pin edge"
}
result [expr {[llength $hard] >= $least_slivers}] slivers "[llength $hard] hard blockages between stacked rams (at least $least_slivers)"

# pin sides
proc side_of {term} {
    global die_left die_bottom die_right die_top
    set found {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_microns $box] x0 y0 x1 y1
            if {$x0 <= $die_left + 1e-3} { lappend found west }
            if {$x1 >= $die_right - 1e-3} { lappend found east }
            if {$y1 >= $die_top - 1e-3} { lappend found north }
            if {$y0 <= $die_bottom + 1e-3} { lappend found south }
        }
    }
    lsort -unique $found
}
set sides $::env(CHECK_PIN_SIDES)
set wrong {}
set layers {}
set port_count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr port_count
    set name [$term getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    set found [side_of $term]
    if {$found ne $wanted} {
        lappend wrong "$name on [expr {$found eq "" ? "no edge" : $found}], not $wanted"
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]} {
                lappend layers "$name on [$layer getName]"
            }
        }
    }
}
result [expr {[llength $wrong] == 0}] pin_sides \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lindex $wrong 0]" : "$port_count ports on their edges"}]
result [expr {[llength $layers] == 0}] pin_layers \
    [expr {[llength $layers] ? "[llength $layers] above $top_signal_layer, such as [lindex $layers 0]" : "all on $top_signal_layer or below"}]

# scan chains, traced from scan_in through buffers and scan flops to scan_out
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
# buffers and inverters of any kind: one signal input, one output, no state
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        if {[$term getIoType] eq "INPUT"} { incr inputs }
        if {[$term getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}
proc scan_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
            lappend found $pin
        } elseif {[is_repeater $inst] && [$pin isInputSignal]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $port} { return 1 }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_repeater $inst] && [$pin isInputSignal]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}
proc driven_by_port {net port} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $port} { return 1 }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_repeater $inst] && [$pin isOutputSignal]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL" && [driven_by_port [$in getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}
set scan_flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
# spare flops stay out of the chains, with every input on a tie, except a
# a clock pin that the clk port drives through repeaters (the square slot's
# spare flops, which the clock tree takes in)
proc is_tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} { return 0 }
        if {[[$pin getMTerm] getName] eq "CLK" && [driven_by_port $net clk]} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    if {[is_tied_spare $inst]} {
        lappend spare_flops $inst
    } else {
        lappend plain_flops $inst
    }
}
result [expr {[llength $plain_flops] == 0}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain_flops] without scan, [llength $spare_flops] tied spares"
set lengths {}
set seen [dict create]
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] is missing or drives nothing"
        lappend lengths 0
        continue
    }
    set net [$term getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            lappend broken "[$inst getName] is in two chains"
            break
        }
        dict set seen [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend broken "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {[llength $broken] == 0}] chains \
    [expr {[llength $broken] ? [lindex $broken 0] : "$chain_count chains from scan_in to scan_out"}]
result [expr {$longest - $shortest <= 1 && [dict size $seen] == [llength $scan_flops]}] chain_balance \
    "lengths $lengths, [dict size $seen] of [llength $scan_flops] scan flops"
set unheld 0
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![driven_by_port $net scan_en]} { incr unheld }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![driven_by_port $net scan_en]} { incr unheld }
}
result [expr {$unheld == 0}] scan_enable "$unheld scan flops and clock gates without scan_en"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
if {$failures} {
    exit 1
}
