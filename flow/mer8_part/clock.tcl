# the partition's tree and its split of wide roots serve two channels as they stand
source flow/mer_part/clock.tcl

# the flow times scan_en free, and its crossings into the ring domain's SCE pins took the whole
# setup repair of the tree and global-route stages (1,300 moves at the tree), while the echo
# tables' slot-gate enables and the edge divider stayed up to 0.59 ns short. These stages'
# setup repair therefore runs first with scan_en held at 0, as sign-off's functional mode holds
# it, and then as the stage asks, which also repairs hold.
set functional_repair_stages {clock_tree global_route}
if {![llength [info commands stage_repair_timing]]} {
    rename repair_timing stage_repair_timing
}
proc repair_timing {args} {
    set stage [file rootname [file tail [info script]]]
    if {$stage in $::functional_repair_stages && "-setup" in $args} {
        set functional {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-hold_margin"} {
                incr index
            } elseif {$word ne "-hold"} {
                lappend functional $word
            }
        }
        set_case_analysis 0 [get_ports scan_en]
        stage_repair_timing {*}$functional
        unset_case_analysis [get_ports scan_en]
    }
    stage_repair_timing {*}$args
}
