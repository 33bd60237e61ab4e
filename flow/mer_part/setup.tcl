set block_memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set block_hardened {}

# synthesis
set synth_parameters {}
set synth_macros $block_memories
set synth_hardened_blocks {}
set synth_period_ns 7.5
set synth_driver sg13g2_buf_4
set synth_load 0.006
set synth_flatten_modules {mer_prefix_adder mer_carry_save_adder mer_right_shifter}
set synth_fast_modules {mer_baseline mer_undershoot mer_edge mer_divider}

# scan: clock port and the scan port bits of its chains
set scan_chains {clk_core {0 1 2 3 4 5 6} clk_ring {7}}
set scan_max_length 1500

# floorplan: the north gap is the stretch between the memories at the north corners that holds
# clk_core and the top's pins, and the converter pins take the middle of each channel's share of
# the south edge
set floorplan_utilization 0.56
set floorplan_core_margin {7.68 7.56}
set floorplan_min_north_gap 80.0
set floorplan_memory_channel 40.0
set floorplan_adc_span 0.6

# the die is three times as wide as high, with four partitions in a row and 30 um channels. The
# top's share of the die height is its strip of 165 um (report buffers of 118.78 um with their pin
# channel below) plus the top's core and partition margins of 45.36 um, and 15.2 um that stands
# for the top's side margins in the width.
set floorplan_die_ratio 3.0
set floorplan_partitions 4
set floorplan_channel 30.0
set floorplan_top_strip 225.0

# routing
set block_signal_layers {Metal2 Metal5}
set block_clock_layers {Metal2 Metal5}
set block_signal_rc_layers {Metal2 Metal3}
set block_clock_rc_layers {Metal4 Metal5}
set block_pin_layers {Metal4 Metal3}

# power grid
set grid_top_layer TopMetal1
set grid_strap_width 2.2
set grid_strap_pitch 75.6
set grid_metal5_width 1.8
set grid_memory_metal5_pitch 20.0
# the memories' lower VDD! pins end 38.83 um above their edge, and at an offset of 10 um only
# one Metal5 strap crossed them, so the straps stand 3 um lower
set grid_memory_metal5_offset 7.0

# setup margins that each stage's repair aims for and that extracted timing is held to: placement
# and the tree still lack the routes' detours and coupling, which the later stages add
set stage_setup_margins {placement 0.15 clock_tree 0.10 global_route 0.05}

# hold is repaired with margin at the fast corner, since routing and extraction move it by tens of ps
set stage_hold_margin 0.05

# placement
set place_density 0.62
set place_port_buffer sg13g2_buf_4
set place_repair_timing 1

# placement sizes scan_en's buffers by the wire that they drive: 150 um or more takes sg13g2_buf_8,
# and 400 um or more sg13g2_buf_16. Behind buffers of one to four that drove up to 870 um, the
# global-route estimate put scan_en's crossings to the ring synchronizers 5.5% above extraction.
set place_control_drive {scan_en {150 sg13g2_buf_8 400 sg13g2_buf_16}}

# global routing: capacity kept free on each layer for the detailed router, most on Metal2,
# which the cells' pins crowd, and least on Metal4 and Metal5
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_antenna_iterations 5
