source flow/mer_top/clock.tcl

# the four-channel top's trunks, H-trees, tap balancing and report buffer clocks hold here. The
# bar and arms stand at the same heights above the partitions, under the report buffers' pin
# channel, and the tree is as much wider as the partitions are.
set clock_bar_height 45.36
set clock_arm_height 18.9

# as the four-channel top's, with the tree's buffers brought inside the core before the balancing
# route, and the partitions' source latency and the report buffers' lead reported on the built tree
proc block_clock_tree {} {
    foreach port_name $::test_control_ports {
        test_control_tree $port_name
    }
    detailed_placement

    set tap_nets [list [core_clock_trunk] [ring_clock_trunk]]
    set tree_nets [concat $tap_nets [gated_clock_nets $tap_nets]]

    set memory_pins [detach_memory_clocks]
    clock_tree_synthesis -root_buf $::tech_clock_root_buffer -buf_list $::tech_clock_buffers \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
        -distance_between_buffers 150 -apply_ndr none -clk_nets [join $tree_nets]
    split_clock_fanout 8
    hang_memory_clocks $memory_pins
    set_propagated_clock [all_clocks]

    # the tree builder put four buffers of the report stream's gated clock above the die's north
    # edge, over the stream's registers at the edge, and the global router stopped on them with a
    # range error. They are moved inside the core here and legalized with the rest after repair.
    keep_in_core

    foreach {layer adjustment} $::route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    hardened_antennas
    global_route -allow_congestion
    balance_top_registers core_clk clk_core clkbuf_core_top_tap
    balance_top_registers ring_clk clk_ring clkbuf_ring_top_tap
    delay_memory_clocks

    unset_case_analysis [get_ports scan_mode]
    estimate_parasitics -placement
    repair_design
    report_test_controls clock_tree
    report_clock_latency
}

proc keep_in_core {} {
    set core [[ord::get_db_block] getCoreArea]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
        if {[list $x $y] ne [$inst getLocation]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    utl::report "clock tree: $moved cells moved inside the core"
}

# arrival of clk_core at the partitions' clock pins, which their constraints take as source
# latency, and the report buffers' lead on the top's registers, on the placement estimate
proc report_clock_latency {} {
    estimate_parasitics -placement
    set handle [open [report_file clock_latency.txt] w]
    foreach corner $::loaded_corners {
        set pins [get_pins u_part*/clk_core]
        set arrivals [lmap pin $pins {clock_pin_arrival $pin $corner}]
        puts $handle [format "%s: clk_core at the partitions' pins %.3f to %.3f ns, mean %.3f ns" $corner \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [pin_mean_arrival $pins $corner]]
        set registers [mean_clock_arrival core_clk $corner]
        foreach memory [memories] {
            set arrival [pin_mean_arrival [get_pins [$memory getName]/A_CLK] $corner]
            puts $handle [format "%s: %s clocked at %.3f ns, %.3f ns before the top's registers at %.3f ns" $corner \
                [$memory getName] $arrival [expr {$registers - $arrival}] $registers]
        }
    }
    close $handle
}
