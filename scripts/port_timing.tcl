# worst setup and hold at each input and clock to output at each output, with
# the port delays at 0 against clk, either flat on the routed netlist with its
# parasitics or through the block's timing model

set side $::env(SIDE)
set slew $::env(PORT_SLEW)
set load $::env(PORT_LOAD)

if {$side eq "flat"} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design gme
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)

    # a top with the block's own ports, one instance of the model
    set netlist [open $::env(NETLIST)]
    set declarations {}
    set names {}
    set bits {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range high low name]} {
            lappend declarations "$direction $range$name;"
            lappend names $name
            if {$range eq ""} {
                lappend bits $name
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend bits "$name\[$bit\]"
                }
            }
        }
    }
    close $netlist
    if {![llength $names]} {
        error "no ports read from $::env(NETLIST)"
    }
    # the abstract has a pin for every port, and supply pins on M8 and M9
    set file [open $::env(LEF)]
    set lef [read $file]
    close $file
    set pins [lmap {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {set pin}]
    foreach bit $bits {
        if {$bit ni $pins} {
            error "port $bit has no pin in $::env(LEF)"
        }
    }
    foreach supply {VDD VSS} {
        if {![regexp "PIN $supply\n(.*?)END $supply\n" $lef -> body]
                || ![string match "*LAYER M8 ;*" $body] || ![string match "*LAYER M9 ;*" $body]} {
            error "$supply has no pin on M8 and M9 in $::env(LEF)"
        }
    }
    puts "abstract: [llength $pins] pins, every port and both supplies"

    set top $::env(WORK)/model_top.v
    set file [open $top w]
    puts $file "module gme_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "gme block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $file endmodule
    close $file
    read_verilog $top
    link_design gme_top
    set file [open $::env(SDC)]
    regexp -line {^create_clock .*-period (\S+)} [read $file] -> period
    close $file
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]

    # The model's checks carry the block's derates, and its delays are nominal
    # for the chip to derate, so the chip's 5% goes on the model's delays here.
    set_timing_derate -cell_delay -early 0.95
    set_timing_derate -cell_delay -late 1.05
}

# same port conditions on both sides
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set inputs [get_ports -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -exact [lmap port $inputs {get_full_name $port}] clk]
set outputs [get_ports -filter "direction == output"]
unset_input_delay [get_ports $data_inputs]
unset_output_delay $outputs
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk $outputs
set_input_transition $slew $inputs
set_load $load $outputs

# A port's slack is the worst of the paths through it, for each edge at the
# port. With port delays at 0, setup is the period less the setup slack and
# hold the negated hold slack, and the clock to output times are the period
# less the setup slack (late) and the hold slack (early).
proc port_slack {name side edge} {
    set slack [get_property [get_ports $name] slack_${side}_$edge]
    if {$slack eq "" || abs($slack) > 1e20} {
        return none
    }

    # a port without paths (unread, or held by case analysis) reads 0
    if {$slack == 0} {
        set direction [get_property [get_ports $name] direction]
        set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        if {![llength [find_timing_paths $through [get_ports $name] -path_delay $side]]} {
            return none
        }
    }
    return $slack
}

set figures [open $::env(FIGURES).part w]
foreach name [lsort $data_inputs] {
    foreach edge {rise fall} {
        set setup [port_slack $name max $edge]
        set hold [port_slack $name min $edge]
        puts $figures "$name setup_$edge [expr {$setup eq "none" ? "none" : $period - $setup}]"
        puts $figures "$name hold_$edge [expr {$hold eq "none" ? "none" : -$hold}]"
    }
}
foreach name [lsort [lmap port $outputs {get_full_name $port}]] {
    foreach edge {rise fall} {
        set late [port_slack $name max $edge]
        set early [port_slack $name min $edge]
        puts $figures "$name late_$edge [expr {$late eq "none" ? "none" : $period - $late}]"
        puts $figures "$name early_$edge $early"
    }
}
close $figures
file rename -force $::env(FIGURES).part $::env(FIGURES)
puts "port timing written to $::env(FIGURES)"
