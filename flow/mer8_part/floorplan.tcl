# the partition's procedures serve two channels as they stand: each channel takes a side, its
# waveform memory in the north corner and its walk memory below it, and its converter pins under
# the middle of its half
source flow/mer_part/floorplan.tcl
source flow/lib/spare_mix.tcl
source flow/mer8_part/spares.tcl

# spare clusters join the grid's stage, after the grid has joined the supplies of every cell, so
# that global placement and the tree find them in place
rename block_power_grid partition_power_grid
proc block_power_grid {} {
    partition_power_grid
    place_spare_clusters
}

# the spare registers keep their scan pins tied, so the stitch leaves them off the chains
rename scan_flops stitched_scan_flops
proc scan_flops {} {
    return [lmap inst [stitched_scan_flops] {
        if {[string match spare_c* [$inst getName]]} continue
        set inst
    }]
}
