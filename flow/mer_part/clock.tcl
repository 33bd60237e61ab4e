source flow/lib/clock_fanout.tcl

# clock tree: the kit's clock buffers, leaves of at most eight sinks for the fanout limit of 8,
# with wires estimated on the upper layers that the trunks take (set with the other estimates)
proc block_clock_tree {} {
    clock_tree_synthesis -root_buf $::tech_clock_root_buffer -buf_list $::tech_clock_buffers \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -distance_between_buffers 100
    split_clock_fanout 8
}
