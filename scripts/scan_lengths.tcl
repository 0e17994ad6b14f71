# prints +lengthN=FLOPS for each chain of the list, once every scan flop of the
# netlist is on exactly one chain
lassign $argv netlist_file chain_file

set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*SDFH\S+\s+\\?(\S+)} $line -> name]} {
        set flop($name) unlisted
    }
}
close $netlist
if {![array exists flop]} {
    puts stderr "no scan flops in $netlist_file"
    exit 1
}

set errors 0
set chains [open $chain_file]
while {[gets $chains line] >= 0} {
    lassign $line chain name
    set name [string map {\\ ""} $name]
    if {![info exists flop($name)]} {
        if {[incr errors] <= 5} { puts stderr "chain $chain: $name is not a scan flop of the netlist" }
        continue
    }
    if {$flop($name) ne "unlisted"} {
        if {[incr errors] <= 5} { puts stderr "chain $chain: $name is already on chain $flop($name)" }
        continue
    }
    set flop($name) $chain
    incr length($chain)
}
close $chains

foreach name [array names flop] {
    if {$flop($name) eq "unlisted"} {
        if {[incr errors] <= 5} { puts stderr "$name is on no chain" }
    }
}
if {$errors > 0} {
    puts stderr "$errors differences between $chain_file and $netlist_file"
    exit 1
}

foreach chain [lsort -integer [array names length]] {
    puts -nonewline "+length$chain=$length($chain) "
}
puts ""
