# registers whose next state the report limit changes besides the new ones: the echo table's rank
# skips to its end beat after the last rank that the limit lets out
set eco_changed_registers {u_channel0/u_echo_table/send_rank*}

# cones end at registers, clock gates and memories, and a register's data comes from its cone and
# its clock and reset from the tree
set eco_sequential_masters {sg13g2_*df* sg13g2_dl* sg13g2_*lgcp*}
set eco_register_data_pins {D}
set eco_register_control_pins {CLK RESET_B}

# registers that the report limit adds: its staging bits above the walk fields, and its pending and
# shadow copies
set eco_added_registers {
    u_config/u_handshake/staged_data*121*
    u_config/u_handshake/staged_data*122*
    u_config/u_handshake/staged_data*123*
    u_config/g_channel*.u_channel_config/pending_limit*
    u_config/g_channel*.u_channel_config/cfg_report_limit*
}

# a new register takes the nearest leaf of its sibling's clock and reset trees that has room under
# the fanout limit, and a data net that the patch takes over the limit gets a buffer
set eco_max_fanout 8
set eco_fanout_buffer sg13g2_buf_2
