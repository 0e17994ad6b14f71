# compares the port timing through each corner's model with flat timing of the
# routed block: tclsh compare_views.tcl TOLERANCE_PS CORNER FLAT MODEL ...

set tolerance [lindex $argv 0]
set status 0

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

foreach {corner flat_file model_file} [lrange $argv 1 end] {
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
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $difference $port $kind $flat_value $model_value]
        }
        if {abs($difference) > $tolerance} {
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
        if {[dict exists $worst $group]} {
            lassign [dict get $worst $group] difference port kind flat_value model_value
            puts [format "  %-6s %+6.2f ps  %s %s (flat %.1f, model %.1f)" $group $difference $port $kind $flat_value $model_value]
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
    puts "VIEWS CHECK FAIL: a figure differs by more than $tolerance ps or is missing"
} else {
    puts "VIEWS CHECK PASS: every figure within $tolerance ps"
}
exit $status
