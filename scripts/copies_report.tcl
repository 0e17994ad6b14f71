# the broadcast register's copies and the front pipeline's advance: for each
# copy its registers, their loads and worst setup slack at ss; for each clock
# gate of the line buffer and the scoring pipeline the register behind its
# enable, the flops that it clocks and the slack at its enable (STAGE: 3_place
# on estimated wires, 6_final extracted)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCAN_EN_FREE)
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
}
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} else {
    if {[string match 5_* $stage]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# loads behind buffers, inverters and hold cells, scan inputs left out
proc leaf_loads {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [leaf_loads [$output getNet]]
                }
            }
        } elseif {[[$pin getMTerm] getName] ne "SI"} {
            incr count
        }
    }
    return $count
}

proc output_slack {inst} {
    set worst {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set report [open $::env(REPORTS_DIR)/${stage}_copies.txt w]
puts $report "$stage: broadcast register copies, loads and worst setup slack at ss (ps)"
puts $report [format "%-28s %9s %10s %10s %10s" copy registers most_loads mean_loads worst_slack]

set copies [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_matcher\.broadcast(?:\\?\[(\d+)\\?\]\.|_)complement} $name -> copy]} {
        if {$copy eq ""} {
            set copy single
        }
        dict lappend copies $copy $inst
    }
}
if {![dict size $copies]} {
    error "no broadcast registers in $stage"
}
foreach copy [lsort [dict keys $copies]] {
    set registers [dict get $copies $copy]
    set loads {}
    set worst {}
    foreach inst $registers {
        set net [[$inst findITerm QN] getNet]
        lappend loads [leaf_loads $net]
        set slack [output_slack $inst]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    puts $report [format "%-28s %9d %10d %10.1f %10.1f" "u_matcher.broadcast $copy" [llength $registers] \
        [tcl::mathfunc::max {*}$loads] [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}] $worst]
}

# flops below a gate, through the tree's buffers
proc clocked_flops {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            incr count [clocked_flops [[$inst findITerm Y] getNet]]
        } elseif {[$master isSequential] || [$master isBlock]} {
            incr count
        }
    }
    return $count
}

proc enable_source {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

puts $report ""
puts $report "$stage: advance of the line buffer and the scoring pipeline, by clock gate"
puts $report [format "%-34s %-40s %8s %8s %12s" gate enable_driver loads flops enable_slack]
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^u_(score_pipe|line_buffer|window)\..*u_icg$} [$inst getName]]} continue
    incr gates
    set enable [[$inst findITerm ENA] getNet]
    set source [enable_source $enable]
    while {$source ne "NULL" && [is_repeater $source]} {
        set source [enable_source [[$source findITerm A] getNet]]
    }
    set source_name [expr {$source eq "NULL" ? "port" : [$source getName]}]
    set loads [expr {$source eq "NULL" ? 0 : [leaf_loads [[lindex [lmap pin [$source getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]]}]
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    puts $report [format "%-34s %-40s %8d %8d %12.1f" [$inst getName] $source_name $loads \
        [clocked_flops [[$inst findITerm GCLK] getNet]] $slack]
}
if {!$gates} {
    error "no stage gates of the scoring pipeline in $stage"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_copies.txt]
