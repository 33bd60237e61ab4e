# nets that an ECO round never routes again: the clock ports, the tree's nets and the clock
# feeds of the partitions
set eco_held_nets {clk_core clk_ring clknet_* u_part*/clk_core u_part*/clk_ring}
