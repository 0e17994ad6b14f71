# every flop becomes a scan flop of the same drive and threshold, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavor]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
        error "no scan flop for $name"
    }

    # scan flops have two more pins, so the instance is made anew under its own name
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "[llength $left] flops have no scan form, such as [lindex $left 0]"
}

global_connect
puts "scan: $swapped flops swapped"
