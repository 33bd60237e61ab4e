# the four-channel level's constraints in whole, since the hand-off copies this file alone. The
# derivative's clocks, modes and port budgets are the same.

# clocks
set core_period 7.5
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# the top's clock tree ahead of clk_core. The top's tree of run r16 reaches the partitions' clock
# pins at 1.39 to 1.42 ns at the slow corner and 0.59 to 0.62 ns at the fast one. The value stays,
# since the port budgets count from the mean arrival at the registers, where it cancels, and flat
# timing with the measured tree leaves the boundary paths 2.174 ns of setup and 0.092 ns of hold.
set_clock_latency -source 1.2 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls, with scan_en left free when the flow reads this file without SIGNOFF_MODE, so
# that shift paths are buffered and hold-repaired with the functional ones
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads, without drivers when the partition's timing views are written
set inputs [get_ports * -filter "direction == input"]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.010 [get_ports * -filter "direction == output"]

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition 0.4 -clock_path [get_clocks {core_clk ring_clk}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# converters, through the top's input buffer
set adc [get_ports {adc_data[*]}]
set_input_delay {*}$core -max 2.9 $adc
set_input_delay {*}$core -min 0.0 $adc

# shot broadcast and report port, registered at both ends across the top's strip
set from_top [get_ports {shot_start shot_window shot_readback shot_readback_channel shot_code[*] rpt_ready}]
set_input_delay {*}$core -max 2.2 $from_top
set_input_delay {*}$core -min 0.4 $from_top
set to_top [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -max 1.9 $to_top
set_output_delay {*}$core -min 0.2 $to_top

# ring links to the neighbouring nodes
set ring_in [get_ports {ring_in_*}]
set_input_delay {*}$ring -max 2.2 $ring_in
set_input_delay {*}$ring -min 0.4 $ring_in
set ring_out [get_ports {ring_out_*}]
set_output_delay {*}$ring -max 1.9 $ring_out
set_output_delay {*}$ring -min 0.2 $ring_out

# scan: chains 0 to 6 in core_clk, chain 7 in ring_clk
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_core_budget [expr {0.2 * $core_period + 1.7}]
set scan_ring_budget [expr {0.2 * $ring_period + 1.7}]
set_input_delay {*}$core -max $scan_core_budget $scan_core_in
set_input_delay {*}$core -min 0.25 $scan_core_in
set_output_delay {*}$core -max $scan_core_budget $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$ring -max $scan_ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.25 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $scan_ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max $scan_core_budget [get_ports scan_en]
    set_input_delay {*}$core -min 0.25 [get_ports scan_en]
}

# resets are asserted asynchronously and released through each domain's synchronizer, so the
# port is launched by its own clock but keeps only a bound of one period and no hold check
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ring to core: requests and staged data pass two-flop synchronizers or are held stable by the
# handshake, so they are bounded by one core period and have no hold check
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: acknowledges, counter snapshots and walk data, qualified the same way
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
