set block_memories {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_hardened {mer8_part}

# synthesis: the partitions are elaborated, then replaced by black boxes
set synth_parameters {}
set synth_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set synth_hardened_blocks {mer8_part}
set synth_period_ns 7.5
set synth_driver sg13g2_buf_4
set synth_load 0.006
set synth_flatten_modules {}
set synth_fast_modules {}

# scan: the top's own chains, since the partitions' chains pass straight to their ports
set scan_chains {clk_core {32 33 34} clk_ring {35}}
set scan_max_length 1500

# floorplan
set floorplan_utilization 0.52
set floorplan_core_margin {7.68 7.56}
set floorplan_die_ratio 3.0
set floorplan_channel 30.0
set floorplan_partition_margin 15.12

# the report buffers keep the four-channel top's gap between them, centred on the middle channel,
# rather than following the wider partitions' north pins: spread apart, the merge's worst path
# from a link buffer's count into write_data would grow by the extra distance to the outer links
set floorplan_buffer_gap 1077.0
set floorplan_buffer_clearance 5.0

# the strip's nets that pass a report buffer's inner end run below the memory on the horizontal
# layers; the four-channel top routed 397 such nets in 89 um (r15) and detoured in 77 um (r14)
set floorplan_crossing_layers {Metal3 Metal5}

# regions for global placement: the merge with its four link buffers and the report stream in the
# gap between the report buffers, each partition's port registers above its north pins, and the
# sequencer at the east end. Without them the placer drew the port registers towards the merge.
set floorplan_regions {
    gap {u_merge/* u_stream/*} gap
    port0 u_port0/* {above 0}
    port1 u_port1/* {above 1}
    port2 u_port2/* {above 2}
    port3 u_port3/* {above 3}
    sequencer u_sequencer/* east
}
set floorplan_region_density 0.55

# static test controls: each gets its own tree in the clock stage, leaves of buf_4, buf_8 above
# them and buf_16 higher up and on the run from the port, at most eight loads and 400 um across a
# leaf group, to a slew of 0.6 ns against the 1.0 ns limit
set test_control_ports {scan_mode scan_en}
set test_control_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set test_control_repeater_spacing 800.0
set test_control_fanout 8
set test_control_span 400.0
set test_control_slew 0.6

# routing
set block_signal_layers {Metal2 TopMetal1}
set block_clock_layers {Metal3 Metal5}
set block_signal_rc_layers {Metal2 Metal3}
set block_clock_rc_layers {Metal4 Metal5}
set block_pin_layers {Metal4 Metal3}

# power grid
set grid_top_layer TopMetal2
set grid_strap_width 2.2
set grid_strap_pitch 75.6
set grid_metal5_width 1.8
set grid_memory_metal5_pitch 20.0
set grid_memory_metal5_offset 7.0

# stage margins and hold margin of the four-channel top
set stage_setup_margins {placement 0.15 clock_tree 0.10 global_route 0.05}
set stage_hold_margin 0.10

# placement
set place_density 0.62
set place_port_buffer sg13g2_buf_4
set place_repair_timing 1

# global routing
set route_layer_adjustments {Metal2 0.55 Metal3 0.1 Metal4 0.0 Metal5 0.05 TopMetal1 0.15}
set route_antenna_iterations 5
set route_max_wire_length 1000
