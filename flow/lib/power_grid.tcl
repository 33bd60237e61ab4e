source flow/lib/common.tcl

load_stage 4_macros_pins {slow}
block_power_grid
check_supplies
save_stage 5_power_grid
