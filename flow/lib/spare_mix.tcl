# the mix of one cluster, for the gate-level fixes of this logic: two scan registers with reset,
# two-input NAND, NOR and XOR, a MUX2, an AND-OR-invert, and inverters and buffers of two strengths
set spare_mix {
    flop sg13g2_sdfrbpq_1 2
    nand2_ sg13g2_nand2_1 2
    nor2_ sg13g2_nor2_1 2
    xor2_ sg13g2_xor2_1 1
    mux2_ sg13g2_mux2_1 1
    a21oi_ sg13g2_a21oi_1 1
    inv1_ sg13g2_inv_1 1
    inv4_ sg13g2_inv_4 1
    buf1_ sg13g2_buf_1 1
    buf4_ sg13g2_buf_4 1
}

# a cluster's registers share one clock buffer on a leaf with room under the fanout limit; their
# data and scan pins are tied low and their resets high, at most eight pins to a tie cell
set spare_clock_pins {CLK}
set spare_clock_buffer sg13g2_buf_2
set spare_tree_fanout 8
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
