source flow/mer_part/eco.tcl
