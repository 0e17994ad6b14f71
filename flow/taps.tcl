# the slivers between stacked rams are blocked, so their taps and end caps go too

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isFixed]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "taps: $removed removed under blockages"
