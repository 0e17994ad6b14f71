# pins at the places of the hand-off abstract of Release 1.0.1, so that the
# block stays a drop-in for the chip (PIN_LIST, written by scripts/lef_pins.py
# from that abstract). Those places came from regions on the edges that face
# each interface's logic: west between the line rams of column a (clock, reset,
# pixel stream, scan), north between the score and descriptor rams (read
# port), east between the position rams (match stream).

set block [ord::get_db_block]
set placed {}
set list [open $::env(PIN_LIST)]
while {[gets $list line] >= 0} {
    if {![regexp {^PIN (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} continue
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin list names $name, which the design does not have"
    }
    if {$name in $placed} {
        error "pin list gives $name more than one shape"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend placed $name
}
close $list

set missing [lmap term [$block getBTerms] {
    if {[$term getName] in $placed || [$term getSigType] in {POWER GROUND}} continue
    $term getName
}]
if {[llength $missing]} {
    error "ports missing from the pin list: $missing"
}
puts "pins: [llength $placed] placed from $::env(PIN_LIST)"
