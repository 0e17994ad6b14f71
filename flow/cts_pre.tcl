# the tree builder would give the rams a macro tree of their own, clocked well
# before their registers: their clock pins come off here and go back on the
# register tree of their gated branch once it is built
set ::ram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lappend ::ram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "cts: [llength $::ram_clocks] ram clock pins taken off"

# The clock gates are kept out of repair, so they are sized here
# (CLOCK_GATE_CELL). The four group gates at the top of the tree, each of which
# drives a whole group's tree, get a stronger drive (GROUP_CLOCK_GATE_CELL): an
# ICGx2 there took up to 121 ps at SS to drive the group's first buffer.
set db [ord::get_db]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set group_master [$db findMaster $::env(GROUP_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL" || $group_master eq "NULL"} {
    error "clock gate cells $::env(CLOCK_GATE_CELL) or $::env(GROUP_CLOCK_GATE_CELL) not found"
}
set group_gates 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(front|describe|match|output)_gate\.u_icg$} [$inst getName]]} {
        $inst swapMaster $group_master
        incr group_gates
    } else {
        $inst swapMaster $gate_master
        incr gates
    }
}
if {$group_gates != 4} {
    error "found $group_gates group clock gates, not 4"
}
puts "cts: $group_gates group gates as $::env(GROUP_CLOCK_GATE_CELL), $gates others as $::env(CLOCK_GATE_CELL)"
