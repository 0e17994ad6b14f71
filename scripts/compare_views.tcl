# compares the port timing through each corner's model with flat timing of the
# routed block: tclsh compare_views.tcl OPTIMISTIC_PS PESSIMISTIC_PS CORNER FLAT MODEL ...
# A model is optimistic where it asks less setup or hold than the block needs,
# or gives an output later on its early edge or sooner on its late edge; the
# chip would then miss what the block's own timing catches. A pessimistic model
# only costs the chip margin; its bound is given apart.

set optimistic_limit [lindex $argv 0]
set pessimistic_limit [lindex $argv 1]
set status 0

proc is_pessimistic {group difference} {
    if {$group eq "early"} {
        return [expr {$difference < 0}]
    }
    return [expr {$difference > 0}]
}

proc read_figures {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set file [open $path]
    set figures [dict create]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 3 || ([lindex $line 2] ne "none" && ![string is double [lindex $line 2]])} {
            error "$path: unread line '$line'"
        }
        dict set figures [lrange $line 0 1] [lindex $line 2]
    }
    close $file
    if {![dict size $figures]} {
        error "$path holds no figures"
    }
    return $figures
}

foreach {corner flat_file model_file} [lrange $argv 2 end] {
    if {[catch {
        set flat [read_figures $flat_file]
        set model [read_figures $model_file]
    } error]} {
        puts "$corner: MISS $error"
        set status 1
        continue
    }
    set worst [dict create]
    set unchecked {}
    set misses {}
    set compared 0

    dict for {item flat_value} $flat {
        lassign $item port kind
        set group [lindex [split $kind _] 0]
        if {![dict exists $model $item]} {
            lappend misses "$port $kind: not in the model's figures"
            continue
        }
        set model_value [dict get $model $item]
        if {$flat_value eq "none" && $model_value eq "none"} {
            if {$port ni $unchecked} {
                lappend unchecked $port
            }
            continue
        }
        if {"none" in [list $flat_value $model_value]} {
            lappend misses [format "%s %s: flat %s, model %s" $port $kind $flat_value $model_value]
            continue
        }
        incr compared
        set difference [expr {$model_value - $flat_value}]
        set side [expr {[is_pessimistic $group $difference] ? "pessimistic" : "optimistic"}]
        if {![dict exists $worst $group $side] || abs($difference) > abs([lindex [dict get $worst $group $side] 0])} {
            dict set worst $group $side [list $difference $port $kind $flat_value $model_value]
        }
        set limit [expr {[is_pessimistic $group $difference] ? $pessimistic_limit : $optimistic_limit}]
        if {abs($difference) > $limit} {
            lappend misses [format "%s %s: flat %.1f, model %.1f ps, %+.1f ps" $port $kind $flat_value $model_value $difference]
        }
    }
    dict for {item value} $model {
        if {![dict exists $flat $item]} {
            lappend misses "[join $item]: in the model's figures only"
        }
    }

    puts "$corner: $compared figures compared, largest differences (model less flat):"
    foreach group {setup hold late early} {
        foreach side {optimistic pessimistic} {
            if {[dict exists $worst $group $side]} {
                lassign [dict get $worst $group $side] difference port kind flat_value model_value
                puts [format "  %-6s %-12s %+6.2f ps  %s %s (flat %.1f, model %.1f)" $group $side $difference $port $kind $flat_value $model_value]
            }
        }
    }
    puts "  ports without paths on either side: [llength $unchecked] ([join $unchecked { }])"
    foreach miss $misses {
        puts "  MISS $miss"
    }
    if {[llength $misses]} {
        set status 1
    }
}

if {$status} {
    puts "VIEWS CHECK FAIL: a figure is missing, optimistic by more than $optimistic_limit ps or pessimistic by more than $pessimistic_limit ps"
} else {
    puts "VIEWS CHECK PASS: every figure within $optimistic_limit ps on the optimistic side and $pessimistic_limit ps on the pessimistic side"
}
exit $status
