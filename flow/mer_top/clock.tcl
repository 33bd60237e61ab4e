source flow/lib/hardened_antennas.tcl
source flow/lib/clock_fanout.tcl
source flow/lib/test_controls.tcl

# the trunk and H-tree buffers, a buffer every 480 um at most on the clock layers, where a
# segment's wire delay stays below 10 ps
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 480.0
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set memory_clock_buffer sg13g2_buf_8
set memory_clock_lead 0.65

# the H-tree's bar runs 45.36 um above the partitions, below the report buffers' pin channel, and
# its arms 18.9 um above them
set clock_bar_height 45.36
set clock_arm_height 18.9

# clock trees: each clock by its own trunk and H-tree to the partitions' pins, and the top's
# registers by the tree builder from a tap, delayed to the partitions' mean register arrival
proc block_clock_tree {} {
    foreach port_name $::test_control_ports {
        test_control_tree $port_name
    }
    detailed_placement

    set tap_nets [list [core_clock_trunk] [ring_clock_trunk]]
    set tree_nets [concat $tap_nets [gated_clock_nets $tap_nets]]

    # the report buffers are clocked from the tap net through a buffer of their own, ahead of the
    # register tree, as a designed skew of about 0.6 ns: the read access of 5.15 ns at the slow
    # corner binds and gains it, while address and data have time to spare and would need some
    # 800 hold delay cells if the memories were clocked with the registers (scratch run on r11).
    # The tree builder would put them on a macro tree of its own, with an offset that nobody set.
    set memory_pins [detach_memory_clocks]
    # the tree's nets take the default width and spacing: with the tree builder's wider rule on its
    # upper nets, global routing in the strip turned the rule off net by net (GRT-0273) for 14 minutes
    # and still overflowed. The clock gates form a tree of their own, whose leaves get a diameter
    # too: without it one leaf fed four gates 1,070 um apart (r13).
    clock_tree_synthesis -root_buf $::tech_clock_root_buffer -buf_list $::tech_clock_buffers \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
        -distance_between_buffers 150 -apply_ndr none -clk_nets [join $tree_nets]
    split_clock_fanout 8
    hang_memory_clocks $memory_pins
    set_propagated_clock [all_clocks]

    # the taps are balanced on a first global route: the placement estimate takes every clock
    # wire at the mean of Metal4 and Metal5, while the bars run on Metal5 alone, and a tree
    # balanced on that estimate reached the partitions' pins 0.26 ns earlier once routed
    foreach {layer adjustment} $::route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # the diodes at the partitions' edges go in first, so that the clock pins' nets get theirs too
    hardened_antennas
    global_route -allow_congestion
    balance_top_registers core_clk clk_core clkbuf_core_top_tap
    balance_top_registers ring_clk clk_ring clkbuf_ring_top_tap
    delay_memory_clocks

    # scan_mode is held at 0 by case analysis, which repair leaves alone, but its slew still
    # counts: the net to the partitions and reset muxes is repaired with the case analysis lifted
    unset_case_analysis [get_ports scan_mode]
    estimate_parasitics -placement
    repair_design
    report_test_controls clock_tree
}

proc detach_memory_clocks {} {
    set found {}
    foreach inst [memories] {
        set iterm [$inst findITerm A_CLK]
        lappend found [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
    return $found
}

# each memory's clock pin gets a buffer of its own beside the pin, fed from its former net
proc hang_memory_clocks {memory_pins} {
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::memory_clock_buffer]
    foreach entry $memory_pins {
        lassign $entry iterm tap_name
        lassign [$iterm getAvgXY] -> pin_x pin_y
        regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _ name
        set buffer [odb::dbInst_create $db_block $master clkbuf_memory_$name]
        $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - 2 * [$master getHeight]}]
        $buffer setPlacementStatus PLACED
        [buffer_pin $buffer INPUT] connect [$db_block findNet $tap_name]
        set net [clock_net clknet_memory_$name]
        [buffer_pin $buffer OUTPUT] connect $net
        $iterm connect $net
    }
}

proc clock_buffer {name x y} {
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    set inst [odb::dbInst_create $db_block $master $name]
    set dbu [$db_block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# a straight run of buffers from a driven net towards a point, each buffer the same distance on,
# the last one at the point; returns the last buffer's output net
proc clock_run {name net from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil($length / $::clock_trunk_spacing - 1e-9)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / double($count)}]
        set inst [clock_buffer clkbuf_${name}_$step $x $y]
        [buffer_pin $inst INPUT] connect $net
        set net [clock_net clknet_${name}_$step]
        [buffer_pin $inst OUTPUT] connect $net
    }
    return $net
}

# a clock's trunk from its port through the given points to the root of an H-tree: the bar
# reaches a hub midway between each pair of partitions, and each hub feeds its two partitions'
# pins by arms of equal length. The top's own sinks move to a tap net, fed at the root or after
# the trunk's first buffer; returns the tap net's name.
proc clock_h_tree {name port_name points bar_y arm_y pin_offset tap_at} {
    set db_block [ord::get_db_block]
    set port_net [$db_block findNet $port_name]
    set partition_pins {}
    set pin_xs {}
    foreach inst [partitions] {
        set iterm [$inst findITerm $port_name]
        lappend partition_pins $iterm
        lappend pin_xs [microns [lindex [$iterm getAvgXY] 1]]
    }
    set root_x [expr {([lindex $pin_xs 1] + [lindex $pin_xs 2]) / 2}]

    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {$iterm ni $partition_pins} {
            lappend sinks $iterm
        }
    }

    lassign [lindex $points 0] x y
    set first [clock_buffer clkbuf_${name}_trunk_0 $x $y]
    [buffer_pin $first INPUT] connect $port_net
    set first_net [clock_net clknet_${name}_trunk_0]
    [buffer_pin $first OUTPUT] connect $first_net
    set net $first_net
    set leg 0
    foreach point [concat [lrange $points 1 end] [list [list $root_x $bar_y]]] {
        lassign $point to_x to_y
        set net [clock_run ${name}_trunk_[incr leg] $net $x $y $to_x $to_y]
        lassign $point x y
    }
    set root_net $net

    # the bar and arms, west half and east half alike. Each arm runs along the bar and then straight
    # to its pin: drawn from the hub to the pin directly, the ring's arms cut across the partitions'
    # lower corners, their buffers were legalized into the rows under the partitions, and the
    # converter pins' channels there overflowed (run r13).
    foreach side {west east} pair {{0 1} {2 3}} {
        lassign $pair first_pin second_pin
        set hub_x [expr {([lindex $pin_xs $first_pin] + [lindex $pin_xs $second_pin]) / 2}]
        set hub_net [clock_run ${name}_bar_$side $root_net $root_x $bar_y $hub_x $bar_y]
        foreach index $pair {
            set leaf_x [expr {[lindex $pin_xs $index] + $pin_offset}]
            set corner_net [clock_run ${name}_arm_$index $hub_net $hub_x $bar_y $leaf_x $bar_y]
            set leaf_net [clock_run ${name}_leg_$index $corner_net $leaf_x $bar_y $leaf_x $arm_y]
            [lindex $partition_pins $index] disconnect
            [lindex $partition_pins $index] connect $leaf_net
        }
    }

    # the top's sinks behind a tap buffer, with delay buffers added ahead of it later
    if {$tap_at eq "root"} {
        set tap [clock_buffer clkbuf_${name}_top_tap [lindex $points end 0] [expr {$bar_y + $::tech_row_height}]]
        [buffer_pin $tap INPUT] connect $root_net
    } else {
        lassign [sink_centre $sinks] x y
        set tap [clock_buffer clkbuf_${name}_top_tap $x $y]
        [buffer_pin $tap INPUT] connect $first_net
    }
    set tap_net [clock_net clknet_${name}_top]
    [buffer_pin $tap OUTPUT] connect $tap_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap_net
    }
    return [$tap_net getName]
}

# the tap after the trunk's first buffer stands among its sinks: placed beside that buffer in the
# narrow west strip, it was legalized 500 um away and made its registers 0.49 ns late
proc sink_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] -> sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    return [list [microns [expr {round($x / [llength $sinks])}]] [microns [expr {round($y / [llength $sinks])}]]]
}

# clk_core from the south pin straight up the middle channel to the bar's height, then along the
# bar to the H-tree's root, since the partitions' clock pins stand east of their centres; the top's
# registers are tapped in the report buffers' gap above the channel
proc core_clock_trunk {} {
    set db_block [ord::get_db_block]
    set pin_box [[lindex [[lindex [[$db_block findNet clk_core] getBTerms] 0] getBPins] 0] getBBox]
    set port_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set start_y [microns [expr {[[$db_block getCoreArea] yMin] + 1}]]
    set pin_y [microns [lindex [[[lindex [partitions] 0] findITerm clk_core] getAvgXY] 2]]
    set bar_y [expr {$pin_y + $::clock_bar_height}]
    return [clock_h_tree core clk_core [list [list $port_x $start_y] [list $port_x $bar_y]] \
        $bar_y [expr {$pin_y + $::clock_arm_height}] 0.0 root]
}

# clk_ring from the west pin down the strip beside the first partition and along the rows under
# the partitions to an H-tree there, whose arms end in the channels beside the partitions' pins.
# The top's ring registers sit at the strip's west end, so they are tapped after the first buffer.
proc ring_clock_trunk {} {
    set db_block [ord::get_db_block]
    set core [$db_block getCoreArea]
    set pin_box [[lindex [[lindex [[$db_block findNet clk_ring] getBTerms] 0] getBPins] 0] getBBox]
    set port_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set west_x [expr {[microns [$core xMin]] + 4}]
    set bar_y [expr {[microns [$core yMin]] + $::floorplan_partition_margin / 2}]
    set pin_y [microns [lindex [[[lindex [partitions] 0] findITerm clk_ring] getAvgXY] 2]]
    return [clock_h_tree ring clk_ring [list [list $west_x $port_y] [list $west_x $bar_y]] \
        $bar_y $pin_y -8.0 first]
}

# nets behind clock gates below the given nets, which the tree builder only buffers when listed
proc gated_clock_nets {root_names} {
    set db_block [ord::get_db_block]
    set queue {}
    foreach name $root_names {
        lappend queue [$db_block findNet $name]
    }
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $::clock_gate_cells || [$iterm getIoType] ne "INPUT"} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                    lappend found [[$output getNet] getName]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# the partition's own insertion delay: the middle of the clock tree paths in its timing view
proc partition_insertion {port_name corner} {
    set hardened [lindex $::block_hardened 0]
    set handle [open [file join [hardened_dir $hardened] views ${hardened}_$corner.lib]]
    set text [read $handle]
    close $handle
    if {![regexp "pin\\(\"$port_name\"\\).*?min_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\).*?max_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" \
            $text -> early late]} {
        error "no clock tree path for $port_name in the $corner view of $hardened"
    }
    return [expr {($early + $late) / 2}]
}

# a clock pin's rising arrival at one corner, midway between early and late, in ns
proc clock_pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc pin_mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_pin_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# one delay buffer ahead of a clock buffer, stacked beside it. Its nets are routed incrementally
# before the next estimate: counted by their pins alone, 22 buffers on clk_ring came out 1.2 ns
# longer once extracted.
proc insert_clock_delay {inst index} {
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    lassign [$inst getLocation] x y
    global_route -start_incremental
    set input [buffer_pin $inst INPUT]
    set net [$input getNet]
    set delay [odb::dbInst_create $db_block $master [$inst getName]_delay_$index]
    $delay setLocation $x [expr {$y + ($index % 2 ? 1 : -1) * [$master getHeight] * (1 + $index / 2)}]
    $delay setPlacementStatus PLACED
    [buffer_pin $delay INPUT] connect $net
    set delayed [clock_net [string map {clkbuf clknet} [$inst getName]]_delay_$index]
    [buffer_pin $delay OUTPUT] connect $delayed
    $input disconnect
    $input connect $delayed
    global_route -end_incremental
}

# delay buffers ahead of a clock buffer until the arrival that the measure command returns, with
# its target, comes within half a buffer's step of the target
proc delay_clock_buffer {buffer limit measure} {
    set stage 0.1
    set count 0
    while {1} {
        estimate_global_route_parasitics
        lassign [{*}$measure $count] arrival target
        if {$count} {
            set stage [expr {max(0.02, $arrival - $previous)}]
        }
        if {$target - $arrival < $stage / 2 || $count >= $limit} break
        set previous $arrival
        insert_clock_delay $buffer $count
        incr count
    }
}

# delay buffers ahead of the tap until the top's registers reach the partitions' registers
# at the slow corner: the partitions' pins plus their own insertion, against the top's mean
# arrival
proc balance_top_registers {clock port_name tap_name} {
    set insertion [partition_insertion $port_name slow]
    set pins [get_pins u_part*/$port_name]
    set tap [[ord::get_db_block] findInst $tap_name]
    delay_clock_buffer $tap 40 [list top_register_arrival $clock $pins $insertion]
    set_layer_estimate placement
}

proc top_register_arrival {clock pins insertion count} {
    set target [expr {[pin_mean_arrival $pins slow] + $insertion}]
    set arrival [mean_clock_arrival $clock slow]
    utl::report [format "%s: top registers at %.3f ns, partitions' registers at %.3f ns (pins %.3f, insertion %.3f), %d delay buffers" \
        $clock $arrival $target [expr {$target - $insertion}] $insertion $count]
    return [list $arrival $target]
}

# delay buffers ahead of each report buffer's clock buffer until the memory leads the top's
# registers by the designed skew of the clocking section. Hung on the tap alone, the memories led
# them by 1.49 ns once the strip's register tree had been built (r14), against a budget of 0.4 to
# 0.9 ns.
proc delay_memory_clocks {} {
    foreach memory [memories] {
        set clock_pin [$memory findITerm A_CLK]
        set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
        set pins [get_pins [$memory getName]/A_CLK]
        delay_clock_buffer $buffer 20 [list memory_clock_arrival [$memory getName] $pins]
    }
    set_layer_estimate placement
}

proc memory_clock_arrival {name pins count} {
    set registers [mean_clock_arrival core_clk slow]
    set target [expr {$registers - $::memory_clock_lead}]
    set arrival [pin_mean_arrival $pins slow]
    utl::report [format "%s: clock at %.3f ns, top registers at %.3f ns, target lead %.2f ns, %d delay buffers" \
        $name $arrival $registers $::memory_clock_lead $count]
    return [list $arrival $target]
}
