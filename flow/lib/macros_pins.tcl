source flow/lib/common.tcl

load_stage 3_floorplan {slow}
block_macros
check_macros
block_pins
block_keepouts
save_stage 4_macros_pins
