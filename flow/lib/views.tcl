source flow/lib/common.tcl
source flow/lib/timing_model.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage [list $corner]

# views are written without the ports' driving cells, which the top supplies itself; a routed
# database is timed on its extracted parasitics, a placed one on its placement
set ::env(SDC_FOR_VIEWS) 1
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_constraints
    if {$corner eq "typ"} {
        read_spef [file join $build_dir final.spef]
    } else {
        read_spef [file join $build_dir final_$corner.spef]
    }
} else {
    read_constraints
    estimate_parasitics -placement
}

set views [file join $build_dir views]
file mkdir $views
write_derated_timing_model ${block}_$corner $block [file join $views ${block}_$corner.lib]
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $block.lef]
}
