source flow/lib/common.tcl

load_stage 5_power_grid {slow}
read_constraints
global_placement -density $place_density

set lengths [scan_stitch $scan_chains $scan_max_length]
set handle [open [report_file scan_chains.txt] w]
foreach {chain length} $lengths {
    puts $handle "chain $chain $length"
}
close $handle

check_constrained global_place
save_stage 6_global_place
