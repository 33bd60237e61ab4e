source flow/lib/common.tcl
source tests/common/stage_origin.tcl
source tests/correlation/annotation.tcl

set stage $::env(MARGIN_STAGE)
set mode $::env(MARGIN_MODE)
set work_dir $::env(MARGIN_DIR)
file mkdir $work_dir

# the stages whose margins are checked, with the parasitics each one is timed on
set stage_names {7_detail_place placement 8_clock_tree clock_tree 9_global_route global_route}
set stage_parasitics {7_detail_place placement 8_clock_tree placement 9_global_route global_routing}

# the routed database and its extraction at the slow corner
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "10_detail_route"}]
set spef_file [expr {[info exists ::env(MARGIN_SPEF)] ? $::env(MARGIN_SPEF) : [file join $build_dir ${routed_stage}_slow.spef]}]
set database [expr {$stage eq "extracted" ? $routed_stage : $stage}]
if {![file exists [stage_db $database]]} {
    error "no database [stage_db $database]"
}
if {$stage ne "extracted" && ![dict exists $stage_names $stage]} {
    error "MARGIN_STAGE is $stage, expected one of [dict keys $stage_names] or extracted"
}
if {$stage eq "extracted"} {
    if {![file exists $spef_file]} {
        error "no extraction $spef_file, run make extract EXTRACT_STAGE=$routed_stage first"
    }
    if {![info exists ::env(MARGIN_SPEF)] && ![made_from [file join $build_dir extract_$routed_stage.inputs] [stage_db $routed_stage]]} {
        error "$spef_file was not made from [stage_db $routed_stage], run make extract EXTRACT_STAGE=$routed_stage again"
    }
}

# the databases of this build folder that a stage's input list holds at their present checksum
proc input_stages {stage} {
    set inputs [file join $::build_dir $stage.inputs]
    if {![file exists $inputs]} {
        return {}
    }
    set handle [open $inputs]
    set lines [split [read $handle] "\n"]
    close $handle
    set found {}
    foreach line $lines {
        if {[regexp {^[0-9a-f]{32}  (\S+)\.odb$} $line -> path] && [file dirname $path] eq $::build_dir} {
            set name [file tail $path]
            if {$name ni $found && [made_from $inputs $path.odb]} {
                lappend found $name
            }
        }
    }
    return $found
}

# the routed database must descend from the detailed route that the endpoint lists lead to, through
# the input list of each stage between them, which on the top are repair, fill, routed ECO and spares
if {$stage eq "extracted"} {
    set chain [list $routed_stage]
    while {[lindex $chain end] ne "10_detail_route"} {
        set parents [input_stages [lindex $chain end]]
        if {[llength $parents] != 1 || [lindex $parents 0] in $chain} {
            error "[stage_db $routed_stage] does not descend from [stage_db 10_detail_route] by the stages' input lists, stopped at [lindex $chain end] with [llength $parents] input databases"
        }
        lappend chain [lindex $parents 0]
    }
}

# constraints of the mode as sign-off reads them, with scan_en held at 0 in the functional mode: the
# flow leaves it free, and its paths into the ring domain's scan pins are timed in no mode
proc read_mode_constraints {mode tree_built} {
    set ::clock_tree_built $tree_built
    switch $mode {
        func {
            set ::env(SIGNOFF_MODE) func
            read_constraints
        }
        shift {
            read_sdc [file join constraints $::block.shift.sdc]
        }
        default {
            error "MARGIN_MODE is $mode, expected func or shift"
        }
    }
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

load_stage $database {slow}
if {$stage eq "7_detail_place"} {
    read_mode_constraints $mode 0
} else {
    read_mode_constraints $mode 1
}
if {$stage eq "extracted"} {
    read_spef $spef_file
    lassign [unannotated_loaded_drivers] unannotated loaded
    if {[llength $loaded]} {
        error "[llength $loaded] drivers with loads have no parasitics in $spef_file, such as [lrange $loaded 0 2]"
    }
} elseif {[dict get $stage_parasitics $stage] eq "global_routing"} {
    # with the global-route factors of each layer, as the global-route stage estimates
    estimate_global_route_parasitics
} else {
    estimate_parasitics -[dict get $stage_parasitics $stage]
}

# setup slack of every endpoint that has a setup check
set slacks [dict create]
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks [get_full_name $pin] $slack
    }
}
if {![dict size $slacks]} {
    error "no endpoint with a setup check in $database ($mode)"
}

if {$stage ne "extracted"} {
    set handle [open [file join $work_dir $mode-$stage.txt] w]
    puts $handle [list database [stage_db $stage] [lindex [exec md5sum [stage_db $stage]] 0]]
    dict for {pin slack} $slacks {
        puts $handle [list $pin $slack]
    }
    close $handle
    puts "stage-margins: [dict size $slacks] endpoints of $stage ($mode) written to [file join $work_dir $mode-$stage.txt]"
    exit 0
}

# margins from the block's settings, or the defaults until the block sets them
if {[info exists stage_setup_margins]} {
    set margins $stage_setup_margins
    set margins_source "from stage_setup_margins in flow/$block/setup.tcl"
} else {
    set margins {placement 0.10 clock_tree 0.05 global_route 0.0}
    set margins_source "defaults, since flow/$block/setup.tcl sets no stage_setup_margins"
}

set report [report_file [expr {[info exists ::env(MARGIN_REPORT)] ? $::env(MARGIN_REPORT) : "stage_margins_$mode.txt"}]]
set out [open $report w]
proc say {text} {
    puts $::out $text
    puts $text
}

set mode_text [dict get {func "functional, constraints/BLOCK.func.sdc as sign-off reads it (scan_en at 0)" \
    shift "scan shift, constraints/BLOCK.shift.sdc"} $mode]
say "stage setup margins of $block, $mode mode: [string map [list BLOCK $block] $mode_text], slow corner"
say "margins (ns): $margins ($margins_source)"
set worst [tcl::mathfunc::min {*}[dict values $slacks]]
say [format "extracted: %s with %s, %d endpoints, worst setup slack %.3f ns, %d drivers without a net unannotated" \
    [stage_db $routed_stage] $spef_file [dict size $slacks] $worst $unannotated]
say "stages from the detailed route, by their input lists: [join [lreverse $chain] { to }]"
say ""
say [format "%-14s %-15s %10s %11s %12s %10s %10s" stage parasitics endpoints "met margin" "neg. routed" "not timed" "stage wns"]

set failed 0
set misses {}
dict for {listed_stage name} $stage_names {
    if {![dict exists $margins $name]} {
        error "no margin for $name in $margins"
    }
    set margin [dict get $margins $name]
    set listing [file join $work_dir $mode-$listed_stage.txt]
    if {![file exists $listing]} {
        error "no endpoint list $listing, run the $listed_stage step first"
    }
    set handle [open $listing]
    set lines [lassign [split [string trim [read $handle]] "\n"] header]
    close $handle

    # the lists must come from the databases of the run that was routed
    lassign $header keyword listed_db listed_checksum
    if {$keyword ne "database" || $listed_db ne [stage_db $listed_stage]} {
        error "unparsed header in $listing: $header"
    }
    if {$listed_checksum ne [lindex [exec md5sum [stage_db $listed_stage]] 0]} {
        error "$listing was written from another [stage_db $listed_stage], run the $listed_stage step again"
    }
    set next_stage [dict get {7_detail_place 8_clock_tree 8_clock_tree 9_global_route 9_global_route 10_detail_route} $listed_stage]
    if {![made_from [file join $build_dir $next_stage.inputs] [stage_db $listed_stage]]} {
        error "[stage_db $next_stage] was not made from [stage_db $listed_stage], so they are not one run"
    }

    set count 0
    set met 0
    set negative 0
    set untimed 0
    set stage_worst 1e9
    foreach line $lines {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "unparsed line in $listing: $line"
        }
        lassign $line pin slack
        incr count
        set stage_worst [expr {min($stage_worst, $slack)}]
        if {$slack < $margin} continue
        incr met
        if {![dict exists $slacks $pin]} {
            incr untimed
            continue
        }
        set routed [dict get $slacks $pin]
        if {$routed < 0} {
            incr negative
            lappend misses [list $name $pin $slack $routed]
        }
    }
    if {!$count} {
        error "no endpoints in $listing"
    }
    if {$negative} {
        set failed 1
    }
    say [format "%-14s %-15s %10d %11d %12d %10d %10.3f" $name [dict get $stage_parasitics $listed_stage] \
        $count $met $negative $untimed $stage_worst]
}

say ""
if {[llength $misses]} {
    say "endpoints that met their stage margin and have negative extracted slack, [llength $misses] in all, the worst [expr {min(25, [llength $misses])}]:"
    say [format "  %-14s %9s %9s  %s" stage "stage ns" "routed ns" endpoint]
    foreach miss [lrange [lsort -real -index 3 $misses] 0 24] {
        lassign $miss name pin slack routed
        say [format "  %-14s %9.3f %9.3f  %s" $name $slack $routed $pin]
    }
    say ""
}
if {$failed} {
    say "stage-margins $mode: FAIL, [llength $misses] endpoints met a stage margin and end with negative extracted slack"
    close $out
    exit 1
}
say "stage-margins $mode: PASS, no endpoint that met its stage margin ends with negative extracted slack"
close $out
