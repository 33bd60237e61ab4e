set block $::env(BLOCK)
set work_dir $::env(SLACK_DIR)
set source_dir $::env(SLACK_SOURCE)
set rows $::env(SLACK_ROWS)
set report_path $::env(SLACK_REPORT)

set failures {}
proc fail {message} {
    lappend ::failures $message
}

set lines {}
proc line {text} {
    lappend ::lines $text
}

# one session's result, a Tcl list of keys and values
set keys {stage mode database md5 parasitics spef unannotated cells setup tns failing setup_endpoint hold hold_endpoint}
set numbers {unannotated cells setup tns failing hold}
proc read_result {row mode} {
    set path [file join $::work_dir $row-$mode.txt]
    if {![file isfile $path]} {
        error "no result $path"
    }
    set handle [open $path]
    set text [string trim [read $handle]]
    close $handle
    if {[catch {llength $text} count] || $count % 2 || [llength [split $text \n]] != 1} {
        error "unparsed line in $path: $text"
    }
    foreach key $::keys {
        if {![dict exists $text $key]} {
            error "unparsed line in $path: no $key"
        }
    }
    foreach key $::numbers {
        if {![string is double -strict [dict get $text $key]]} {
            error "unparsed line in $path: $key is [dict get $text $key]"
        }
    }
    if {[dict get $text stage] ne $row || [dict get $text mode] ne $mode} {
        error "$path holds [dict get $text stage] in [dict get $text mode] mode"
    }
    return $text
}

# the flow's own report of the stages that write one, and the row timed on the same parasitics
set stage_reports {7_detail_place detail_place 8_clock_tree clock_tree 9_global_route global_route
    10_detail_route+estimate detail_route}
proc read_stage_report {row} {
    set name [dict get $::stage_reports $row]
    set path [file join $::source_dir reports ${name}_timing.txt]
    if {![file isfile $path]} {
        error "no stage report $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp -line "^$name: setup wns $number ns, tns $number ns, worst hold slack $number ns" $text -> wns tns hold]
            || ![regexp -line "^$name: (\[0-9\]+) cells," $text -> cells]} {
        error "unparsed stage report $path"
    }
    return [dict create path $path wns $wns tns $tns hold $hold cells $cells]
}

set labels {placement placement global_routing "global route" global_routing_plain "global route*" extraction extraction}
set results {}
foreach row $rows {
    foreach mode {flow func} {
        if {[catch {dict set results $row $mode [read_result $row $mode]} message]} {
            fail $message
        }
    }
    if {[dict exists $results $row flow] && [dict exists $results $row func]} {
        foreach key {md5 parasitics spef cells} {
            if {[dict get $results $row flow $key] ne [dict get $results $row func $key]} {
                fail "$row: the flow and func sessions differ in $key"
            }
        }
    }
    if {[dict exists $stage_reports $row]} {
        if {[catch {dict set results $row report [read_stage_report $row]} message]} {
            fail $message
        } elseif {[dict exists $results $row flow]
                && [dict get $results $row report cells] != [dict get $results $row flow cells]} {
            fail "$row: [dict get $results $row report path] counts [dict get $results $row report cells] cells,\
                the database [dict get $results $row flow cells], so the report is not from this database"
        }
    }
}

line "Stage slack of $block, from the databases in $source_dir"
line "flow: constraints/$block.func.sdc as the flow reads it, scan_en free"
line "func: the same file with SIGNOFF_MODE=func, scan_en and scan_mode held at 0, as sign-off reads it"
line "Setup and hold are the worst over the slow and fast corners, in ns, as the flow's stage reports give them."
line "report: the flow's own stage report, whose setup WNS reads 0.000 where no endpoint fails."
line "global route*: the global routes with the plain layer values, as the detailed route's own report takes them."
line ""
set columns "%-26s %-14s %8s %8s %8s %8s %8s %8s %9s"
line [format $columns stage parasitics "report" flow func "report" flow func "func neg."]
line [format $columns "" "" setup setup setup hold hold hold endpoints]
foreach row $rows {
    if {![dict exists $results $row flow] || ![dict exists $results $row func]} continue
    set flow [dict get $results $row flow]
    set func [dict get $results $row func]
    set report_setup -
    set report_hold -
    if {[dict exists $results $row report]} {
        set report_setup [dict get $results $row report wns]
        set report_hold [dict get $results $row report hold]
    }
    line [format $columns $row [dict get $labels [dict get $flow parasitics]] $report_setup \
        [dict get $flow setup] [dict get $func setup] $report_hold [dict get $flow hold] [dict get $func hold] \
        [dict get $func failing]]
}

line ""
line "Worst setup endpoints"
foreach row $rows {
    if {![dict exists $results $row flow] || ![dict exists $results $row func]} continue
    line [format "  %-26s flow %s" $row [dict get $results $row flow setup_endpoint]]
    line [format "  %-26s func %s" "" [dict get $results $row func setup_endpoint]]
}

line ""
line "Databases and parasitics"
foreach row $rows {
    if {![dict exists $results $row flow]} continue
    set flow [dict get $results $row flow]
    set spef [expr {[llength [dict get $flow spef]] ? [join [dict get $flow spef] ", "] : "estimate"}]
    line [format "  %-26s md5 %s, %d cells, %s" $row [string range [dict get $flow md5] 0 7] [dict get $flow cells] $spef]
}

set summary "stage-slack $block:"
if {[llength $failures]} {
    append summary " FAIL ([llength $failures] failures)"
    line ""
    line "Failures"
    foreach text $failures {
        line "  $text"
    }
} else {
    append summary " PASS, [llength $rows] rows timed in both modes"
}
line ""
line $summary

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
