source flow/lib/common.tcl
source tests/correlation/annotation.tcl

set mode $::env(SLACK_MODE)
set work_dir $::env(SLACK_DIR)
set extract_dir $::env(SLACK_EXTRACT_DIR)
file mkdir $work_dir

# the detailed route's own report times the routed database on the global-route estimate, which
# the row 10_detail_route+estimate repeats beside the extraction
set variant [lassign [split $::env(SLACK_STAGE) +] stage]
if {$variant ni {{} estimate}} {
    error "SLACK_STAGE is $::env(SLACK_STAGE), expected a stage or a stage+estimate"
}

# the stages in flow order, and the first stage with a built clock tree
set stages {3_floorplan 4_macros_pins 5_power_grid 6_global_place 7_detail_place 8_clock_tree 9_global_route
    10_detail_route 11_extracted_repair 12_fill 13_routed_eco final}
set index [lsearch -exact $stages $stage]
if {$index < 0} {
    error "SLACK_STAGE is $stage, expected one of $stages"
}
if {$mode ni {flow func}} {
    error "SLACK_MODE is $mode, expected flow or func"
}
set database [stage_db $stage]
if {![file isfile $database]} {
    error "no database $database"
}
set checksum [lindex [exec md5sum $database] 0]

# an extraction belongs to the stage when its list of inputs names a database with the stage's
# checksum: the final database is written unchanged from the last routed stage, so both share it
proc stage_extraction {checksum} {
    set lists [concat [glob -nocomplain -directory $::build_dir extract_*.inputs] \
        [glob -nocomplain -directory $::extract_dir extract_*.inputs]]
    foreach inputs $lists {
        set handle [open $inputs]
        set text [read $handle]
        close $handle
        if {![regexp -line "^$checksum  \\S+\\.odb\$" $text]} continue
        set stem [file join [file dirname $inputs] [string range [file rootname [file tail $inputs]] 8 end]]
        set files [dict create slow ${stem}_slow.spef fast ${stem}_fast.spef]
        dict for {corner path} $files {
            if {![file isfile $path]} {
                error "$inputs names the stage's database, but $path is missing"
            }
        }
        return $files
    }
    return {}
}

set tree_built [expr {$index >= [lsearch -exact $stages 8_clock_tree]}]
set routed [expr {$index >= [lsearch -exact $stages 10_detail_route]}]
set spefs {}
if {$variant eq "estimate"} {
    if {$stage ne "10_detail_route"} {
        error "only 10_detail_route has a row on the global-route estimate"
    }
    set parasitics global_routing_plain
} elseif {$routed} {
    set spefs [stage_extraction $checksum]
    if {![dict size $spefs]} {
        error "no extraction of $database (md5 $checksum) in $build_dir or $extract_dir"
    }
    set parasitics extraction
} elseif {$stage eq "9_global_route"} {
    set parasitics global_routing
} else {
    set parasitics placement
}

load_stage $stage {slow fast}

# the flow reads the functional file without SIGNOFF_MODE, which leaves scan_en free; the
# functional mode holds scan_en and scan_mode at 0, as sign-off reads the same file
if {$mode eq "func"} {
    set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built $tree_built
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
read_constraints

set unannotated 0
switch $parasitics {
    extraction {
        dict for {corner path} $spefs {
            read_spef -corner $corner $path
        }
        lassign [unannotated_loaded_drivers] unannotated loaded
        if {[llength $loaded]} {
            error "[llength $loaded] drivers with loads have no parasitics in [dict values $spefs], such as [lrange $loaded 0 2]"
        }
    }
    global_routing {
        estimate_global_route_parasitics
    }
    global_routing_plain {
        # the detailed route's report takes the global routes with the plain layer values, without
        # the global-route factors that the global-route stage sets
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
}

# worst slack and its endpoint, over the slow and fast corners as the flow's reports take them
proc worst {side} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set endpoint -
    if {[llength $paths]} {
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no $side slack in [stage_db $::stage] ($::mode)"
    }
    return [list $slack $endpoint]
}
lassign [worst max] setup setup_endpoint
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
lassign [worst min] hold hold_endpoint

# the cell count of the flow's own stage report, for the check that a report belongs to this database
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}

set result [file join $work_dir $::env(SLACK_STAGE)-$mode.txt]
set handle [open $result w]
puts $handle [list stage $::env(SLACK_STAGE) mode $mode database $database md5 $checksum parasitics $parasitics \
    spef [dict values $spefs] unannotated $unannotated cells $cells \
    setup [format %.3f $setup] tns [format %.3f $tns] failing $failing setup_endpoint $setup_endpoint \
    hold [format %.3f $hold] hold_endpoint $hold_endpoint]
close $handle
puts [format "stage-slack: %s %s %s, setup %.3f ns at %s, hold %.3f ns at %s" $::env(SLACK_STAGE) $mode $parasitics \
    $setup $setup_endpoint $hold $hold_endpoint]
