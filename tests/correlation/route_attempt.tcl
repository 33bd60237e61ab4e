source flow/lib/common.tcl

# trials of the layout for the nets' capacitance, each written to a folder of its own:
# spacing routes the global-route stage again in detail with every signal net one free track from
# its neighbours, within that stage's guides (a new global route with the rule stopped on an edge
# usage that wrapped below zero, GRT-0228, usage 65458 against 3400); density routes the clock-tree
# stage globally and in detail with a third of each layer's free tracks held back as well, so that wires
# spread over the free tracks
set attempt $::env(ROUTE_ATTEMPT)
set out_dir $::env(ATTEMPT_DIR)
file mkdir $out_dir

if {$attempt eq "spacing"} {
    load_stage 9_global_route {slow fast}
    set ::clock_tree_built 1
    read_constraints
    create_ndr -name signal_spacing -spacing {Metal2:Metal5 0.66}
    set spaced 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr signal_spacing -net [$net getName]
            incr spaced
        }
    }
    puts "route attempt: $spaced signal nets take the spacing rule"
} elseif {$attempt eq "density"} {
    load_stage 8_clock_tree {slow fast}
    set ::clock_tree_built 1
    read_constraints
    foreach {layer adjustment} $route_layer_adjustments {
        set held [expr {min(0.9, $adjustment + (1.0 - $adjustment) / 3.0)}]
        puts "route attempt: $layer adjustment $adjustment raised to [format %.3f $held]"
        set_global_routing_layer_adjustment $layer $held
    }
    pin_access
    global_route -congestion_report_file [file join $out_dir global_route_congestion.rpt] -verbose
} else {
    error "ROUTE_ATTEMPT is $attempt, expected spacing or density"
}

detailed_route -output_drc [file join $out_dir detail_route_drc.rpt] -verbose 1
write_db [file join $out_dir 10_detail_route.odb]
