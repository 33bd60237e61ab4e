# a cluster's clock buffer hangs on the ungated trees of the top's own registers, core or ring,
# below the trunks that feed the partitions, so that a metal-only change needs no clock wire, and a
# reset leaf of the same domain takes the registers' resets then
set spare_clock_roots {clknet_core_top_regs clknet_ring_top_regs}

# clusters on two rows of twelve in the strip above the partitions, between the westmost and the
# eastmost of the top's registers, since the strip's ends hold no logic and no clock leaf; the
# channels between partitions and the report buffers with 20 um around them are left out
set spare_grid {12 2}
set spare_halo 20.0
proc spare_region {core} {
    set bottom [$core yMin]
    set left [$core xMax]
    set right [$core xMin]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "mer_part"} {
            set bottom [expr {max($bottom, [[$inst getBBox] yMax] + int($::spare_halo * 1000))}]
        } elseif {[string match sg13g2_*df* $master]} {
            set left [expr {min($left, [[$inst getBBox] xMin])}]
            set right [expr {max($right, [[$inst getBBox] xMax])}]
        }
    }
    return [list $left $bottom $right [$core yMax]]
}

# the project's check holds every register within this distance of a cluster's nearest cell
set spare_max_distance 300.0
