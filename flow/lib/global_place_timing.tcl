source flow/lib/common.tcl

load_stage 5_power_grid {slow}
read_constraints

# the placer weights the nets of the worst paths. Placed by wirelength alone, the two-channel
# partition stretched each edge unit over 800 um between its walk memory and the correlator, and
# the echo table's rank and slot-gate paths missed by up to 1.16 ns once the tree was built.
global_placement -density $place_density -timing_driven

set lengths [scan_stitch $scan_chains $scan_max_length]
set handle [open [report_file scan_chains.txt] w]
foreach {chain length} $lengths {
    puts $handle "chain $chain $length"
}
close $handle

check_constrained global_place
save_stage 6_global_place
