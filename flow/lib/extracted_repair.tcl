source flow/lib/common.tcl

load_stage 10_detail_route {slow fast}
set ::clock_tree_built 1
read_constraints

# extracted in a session of its own, since extract_parasitics drops the router's patches
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir 10_detail_route_$corner.spef]
}

proc extracted_violations {} {
    return [dict create \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the violation counts crash unless a check report has run first
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file extracted_repair_before.txt]
set before [extracted_violations]
report_checks -path_delay min -group_path_count 20 -digits 3 >> [report_file extracted_repair_before.txt]

# one round of repair on the extracted parasitics, where the routed estimate left a limit broken.
# Setup is repaired by sizing and pin swaps alone: buffering on a routed database stops on nets
# whose global route misses a pin (RSZ-0074).
set electrical [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
set hold_missed [expr {[dict get $before hold] < 0.0}]
set setup_missed [expr {[dict get $before setup] < 0.0}]
if {$electrical || $hold_missed || $setup_missed} {
    # repair rebuffers along the global routes, which a database read from disk lacks
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion

    eco_round {
        # the nets that this repair creates have no route yet, and a weak buffer that it placed
        # at one end of a fanout split drove 850 um with a slew of 1.4 ns: only the stronger
        # buffers are used here
        if {$electrical} {
            set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
            set_dont_use $weak_buffers
            set design_options [list -slew_margin 20 -cap_margin 20]
            if {[info exists ::route_max_wire_length]} {
                lappend design_options -max_wire_length $::route_max_wire_length
            }
            repair_design {*}$design_options
            unset_dont_use $weak_buffers
        }
        # setup is sized first with scan_en held at 0, as sign-off's functional mode holds it, since
        # its crossings, which the flow times on a budget, took all of r31's repair. The margin of
        # 0.25 ns covers the round's reroute and the new extraction, which took 0.17 ns from the
        # partition's functional paths that a margin of 0.05 ns had left at +0.055 ns.
        if {$setup_missed} {
            set_case_analysis 0 [get_ports scan_en]
            repair_timing -setup -setup_margin 0.25 -skip_buffering -skip_buffer_removal -skip_gate_cloning
            unset_case_analysis [get_ports scan_en]
            repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_gate_cloning
        }
        # the hold buffers are released for the hold repair alone: repair_design took a delay cell
        # for a fanout split, a stage of 1.2 ns on a setup path (run r29)
        if {$hold_missed} {
            foreach cell $tech_hold_buffers {
                unset_dont_use [get_lib_cells */$cell]
            }
            repair_timing -hold -hold_margin 0.02
        }
    }

    # the round leaves fill behind, which would leave no site for a diode; the fill stage follows
    remove_fillers
    set diode [lindex [split $tech_diode /] 0]
    set round 0
    while {[check_antennas -report_file [report_file extracted_repair_antennas_$round.txt]] && $round < $route_antenna_iterations} {
        incr round
        repair_antennas $diode -iterations 1
        detailed_route -output_drc [report_file extracted_repair_drc.rpt]
    }
}
check_antennas -report_file [report_file extracted_repair_antennas.txt]
check_placement -verbose -report_file_name [report_file extracted_repair_check.txt]

set handle [open [report_file extracted_repair.txt] w]
dict for {key value} $before {
    puts $handle "extracted before repair: $key $value"
}
puts $handle "repair round run: [expr {$electrical || $hold_missed || $setup_missed}]"
close $handle
save_stage 11_extracted_repair
