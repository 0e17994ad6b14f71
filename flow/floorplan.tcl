# core outline fixed at RTL freeze, set before the flow initializes the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

lassign $::env(FLOORPLAN_CORE) width height
if {abs($height / $row_height - round($height / $row_height)) > 1e-6 || abs($width / $site_width - round($width / $site_width)) > 1e-6} {
    error "core $width x $height um is off the row and site grid"
}
set margin $::env(FLOORPLAN_MARGIN)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.2f%% utilization" $cell_area $macro_area $width $height $utilization]

# three macro columns of two 84 um rams leave no room for rows between them below this
if {$height < 170.0} {
    error [format "core height %.1f um is under 170 um: the floorplan must be redesigned" $height]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
