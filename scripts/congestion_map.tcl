# global-route usage of each gcell after 5_1_grt, as its share of the tracks
# of M2 to M7 together (-1 where it has none), with the rams' outlines, for
# scripts/congestion_picture.py

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion map: 5_1_grt.odb holds no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend layers [[$block getTech] findLayer $name]
}

set out [open $::env(CONGESTION_OUT) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $out "grid [llength $xs] [llength $ys] [join [lmap x $xs {expr {double($x) / $dbu}}]] [join [lmap y $ys {expr {double($y) / $dbu}}]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "ram %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set over 0
for {set row 0} {$row < [llength $ys]} {incr row} {
    set line {}
    for {set column 0} {$column < [llength $xs]} {incr column} {
        set used 0
        set capacity 0
        foreach layer $layers {
            set layer_capacity [$grid getCapacity $layer $column $row]
            set layer_used [$grid getUsage $layer $column $row]
            if {$layer_used > $layer_capacity} {
                incr over
            }
            set capacity [expr {$capacity + $layer_capacity}]
            set used [expr {$used + $layer_used}]
        }
        lappend line [expr {$capacity > 0 ? [format %.2f [expr {double($used) / $capacity}]] : -1}]
    }
    puts $out "row $row [join $line]"
}
close $out
puts "congestion map: [llength $xs] x [llength $ys] gcells, $over layer cells above capacity"
