source flow/lib/common.tcl

load_stage 8_clock_tree {slow fast}
set ::clock_tree_built 1
read_constraints
foreach cell $tech_hold_buffers {
    unset_dont_use [get_lib_cells */$cell]
}

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose
estimate_global_route_parasitics
report_stage_timing global_route_before_repair global_routing

# slew and load, then setup and hold, on the routed estimate. The margins leave room for the
# antenna diodes added later and for extraction, which each raised a slew over its limit. A level
# whose nets cross the die also buffers every wire longer than route_max_wire_length, since such
# nets took up to seven antenna diodes after detailed routing, which broke the fanout limit.
set design_options [list -slew_margin 40 -cap_margin 40]
if {[info exists route_max_wire_length]} {
    lappend design_options -max_wire_length $route_max_wire_length
}
repair_design {*}$design_options
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file global_route_congestion_design.rpt]

estimate_global_route_parasitics
repair_timing -setup -hold -setup_margin [dict get $stage_setup_margins global_route] -hold_margin $stage_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file global_route_congestion_timing.rpt]

# diodes where the routed estimate breaks the antenna rules, so that detailed routing starts clean
repair_antennas [lindex [split $tech_diode /] 0] -iterations $route_antenna_iterations
check_placement -verbose -report_file_name [report_file global_route_check.txt]
check_antennas -report_file [report_file global_route_antennas.txt]

check_constrained global_route
report_stage_timing global_route global_routing
report_checks -path_delay min -group_path_count 20 -digits 3 > [report_file global_route_hold_paths.txt]
save_stage 9_global_route
