source flow/lib/common.tcl

load_stage 6_global_place {slow}
read_constraints
estimate_parasitics -placement

# ports and electrical repair
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
repair_design
if {$place_repair_timing} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file detail_place_check.txt]

check_constrained detail_place
report_stage_timing detail_place
save_stage 7_detail_place
