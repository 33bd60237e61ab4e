source flow/mer_part/setup.tcl

# floorplan: the north gap between the two waveform memories holds clk_core and the 86 shot and
# report pins. Its least width keeps the released partition's pin pitch of four Metal4 tracks
# (86 x 1.92 um) with 10 um clear at each memory and on either side of clk_core.
set floorplan_min_north_gap 195.0

# the top's channels are 29.76 um between its four partitions. The top's share of the die height is
# the strip of the released top, 204 um (report buffers of 118.78 um over the nets that cross under
# them), which the derivative's top keeps with the buffers' gap, plus the top's core and partition
# margins of 45.36 um, and 15.2 um that stands for the top's side margins of 45.6 um in the width.
set floorplan_channel 29.76
set floorplan_top_strip 264.56

# wire values of this level, measured on its own routed partition. They stand in a file of their
# own because every stage of release 1.3 reads flow/tech/sg13g2_correlated.tcl. A session that reads
# the set-up only for its memories, as flat timing does, has no level in hand and skips them.
if {[info exists block]} {
    source flow/tech/sg13g2_correlated_mer8.tcl
}
