# nets that an ECO round never routes again: the clock ports and the tree's nets
set eco_held_nets {clk_core clk_ring clknet_*}
