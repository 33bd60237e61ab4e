source flow/lib/common.tcl

load_stage 2_scan_replace {slow}
read_constraints
block_outline
save_stage 3_floorplan
