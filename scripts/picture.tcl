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

# cells, rams, pins and blockages, without the supply grid
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 600.0}] \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Blockages} true} -display_option {{Misc/Scale bar} true} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE)
