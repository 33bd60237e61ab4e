source flow/lib/common.tcl
source flow/lib/timing_model.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
load_stage final [list $corner]

# the view is timed without the ports' driving cells, on the parasitics handed off with it
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_constraints
read_spef $::env(HANDOFF_SPEF)

# setup and hold with the SDC's derate in force, the delay arcs without it (flow/lib/timing_model.tcl)
file mkdir $out
write_derated_timing_model ${block}_$corner $block [file join $out ${block}_$corner.lib]
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $block.lef]
}
