# the four-channel level's constraints in whole, since the hand-off copies this file alone. The
# derivative's clocks, modes and port budgets are the same.

# clocks
set core_period 7.5
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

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

# drivers and loads, without drivers when the level's timing views are written
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports * -filter "direction == input"]
}
set_load 0.010 [get_ports * -filter "direction == output"]

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition 0.4 -clock_path [get_clocks {core_clk ring_clk}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# converters beside the south edge
set_input_delay {*}$core -max 2.7 [get_ports {adc_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {adc_data[*]}]

# report stream. The flow repairs these ports against a budget 0.25 ns tighter than the sign-off's:
# flat timing counts the budget from the die's mean clock arrival, which the partitions' registers
# set 0.08 ns after the top's own, and rpt_ready's capture registers are clocked at the early end
# of the top's tree, which left the path 0.053 ns short in flat timing with +0.153 ns at the top
# (run r11 B).
# The outputs' hold is repaired 0.2 ns beyond the sign-off's for the same reason: their registers
# sit behind the stream's output gate at the early end of the tree, and flat timing read hold on
# rpt_data 0.049 ns short at the fast corner (run r14).
set report_budget 3.4
set report_hold 0.0
if {![info exists ::env(SIGNOFF_MODE)]} {
    set report_budget 3.65
    set report_hold 0.2
}
set_input_delay {*}$core -max $report_budget [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max $report_budget [get_ports {rpt_valid rpt_last rpt_data[*]}]
set_output_delay {*}$core -min [expr {-$report_hold}] [get_ports {rpt_valid rpt_last rpt_data[*]}]

# transmitter strobe and code
set_output_delay {*}$core -max 3.75 [get_ports {tx_strobe tx_code[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {tx_strobe tx_code[*]}]

# ring host
set ring_inputs [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set ring_outputs [get_ports {ring_busy ring_done ring_error ring_rdata[*]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# scan: bits 8P to 8P+6 and 32 to 34 in core_clk, 8P+7 and 35 in ring_clk
set scan_core_in {}
set scan_core_out {}
set scan_ring_in {}
set scan_ring_out {}
for {set bit 0} {$bit < 36} {incr bit} {
    if {($bit < 32 && $bit % 8 == 7) || $bit == 35} {
        lappend scan_ring_in "scan_in\[$bit\]"
        lappend scan_ring_out "scan_out\[$bit\]"
    } else {
        lappend scan_core_in "scan_in\[$bit\]"
        lappend scan_core_out "scan_out\[$bit\]"
    }
}
set scan_core_budget [expr {0.2 * $core_period}]
set scan_ring_budget [expr {0.2 * $ring_period}]
set_input_delay {*}$core -max $scan_core_budget [get_ports $scan_core_in]
set_input_delay {*}$core -min 0.0 [get_ports $scan_core_in]
set_output_delay {*}$core -max $scan_core_budget [get_ports $scan_core_out]
set_output_delay {*}$core -min 0.0 [get_ports $scan_core_out]
set_input_delay {*}$ring -max $scan_ring_budget [get_ports $scan_ring_in]
set_input_delay {*}$ring -min 0.0 [get_ports $scan_ring_in]
set_output_delay {*}$ring -max $scan_ring_budget [get_ports $scan_ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports $scan_ring_out]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max $scan_core_budget [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# resets are asserted asynchronously and released through each level's synchronizers, so the
# port is launched by its own clock but keeps only a bound of one period and no hold check
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# each partition synchronizes the same resets again behind its own pins, which its timing model
# leaves without a check, so the top bounds them there
set_max_delay -ignore_clock_latency $core_period -to [get_pins {u_part*/rst_core_n}]
set_max_delay -ignore_clock_latency $ring_period -to [get_pins {u_part*/rst_ring_n}]

# ring to core: requests and staged data pass two-flop synchronizers or are held stable by the
# handshake, so they are bounded by one core period and have no hold check
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: acknowledges, counter snapshots and lost-shot counts, qualified the same way
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
