# a cluster's clock buffer hangs on the core or ring clock's ungated tree, so that a metal-only
# change needs no clock wire, and a reset leaf of the same domain takes the registers' resets then
set spare_clock_roots {clk_core clk_ring}

# clusters on a grid of four columns and six rows over the core; those on a memory or within
# 20 um of one are left out, which keeps 21 of them, one in the north gap between the memories
set spare_grid {4 6}
set spare_halo 20.0
proc spare_region {core} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# the project's check holds every register within this distance of a cluster's nearest cell
set spare_max_distance 220.0
