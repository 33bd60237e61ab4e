source flow/lib/common.tcl

load_stage 9_global_route {slow fast}
set ::clock_tree_built 1
read_constraints

set route_options [list -output_drc [report_file detail_route_drc.rpt] -verbose 1]
detailed_route {*}$route_options

# each antenna repair is followed by a new detailed route of the changed nets
set diode [lindex [split $tech_diode /] 0]
set round 0
while {[check_antennas -report_file [report_file detail_route_antennas_$round.txt]] && $round < $route_antenna_iterations} {
    incr round
    repair_antennas $diode -iterations 1
    detailed_route {*}$route_options
}
check_antennas -report_file [report_file detail_route_antennas.txt]

check_placement -verbose -report_file_name [report_file detail_route_check.txt]
check_constrained detail_route
report_stage_timing detail_route global_routing
save_stage 10_detail_route
