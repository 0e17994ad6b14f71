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
