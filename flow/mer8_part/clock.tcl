# the partition's tree and its split of wide roots serve two channels as they stand
source flow/mer_part/clock.tcl
