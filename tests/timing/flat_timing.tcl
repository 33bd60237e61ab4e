set lines {}

proc line {args} {
    lappend ::lines [join $args]
}

# "name[0..23]" for the bits of one bus, else the names
proc bits_label {names} {
    set bases {}
    set indices {}
    foreach name $names {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            return [join [lsort -dictionary $names] " "]
        }
        lappend bases $base
        lappend indices $index
    }
    set bases [lsort -unique $bases]
    set indices [lsort -integer -unique $indices]
    set first [lindex $indices 0]
    set last [lindex $indices end]
    if {[llength $bases] == 1 && $last - $first + 1 == [llength $indices]} {
        return "$bases\[$first..$last\]"
    }
    return [join [lsort -dictionary $names] " "]
}

proc pin_owner {pin} {
    if {[$pin is_top_level_port]} {
        return top
    }
    return [owner [$pin instance]]
}

# worst slack of the pins that are timed, and the pin that has it
proc worst_pin {pins property} {
    set worst INF
    set where ""
    set timed 0
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack in {INF -INF}} continue
        incr timed
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where $timed]
}

# worst path to each endpoint from the ports, grouped by the level of the endpoint
proc port_groups {ports side} {
    set groups {}
    set reached {}
    foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set level [pin_owner $end]
        dict lappend reached $level $start
        if {![dict exists $groups $level] || $slack < [lindex [dict get $groups $level] 0]} {
            dict set groups $level [list $slack $start [get_full_name $end]]
        }
    }
    return [list $groups $reached]
}

set failed [catch {
    source tests/timing/flat_design.tcl

    line "Flat timing of $top_level with [llength $copies] copies of $part_level, $mode mode, $corner corner"
    line "sta [sta::version], one corner, propagated clocks, on-chip variation"
    line ""
    line "Inputs"
    foreach path [concat $libraries [list $top_netlist $part_netlist $sdc]] {
        line "  $path"
    }
    line ""
    line "Parasitics"
    foreach text $annotation_lines {
        line "  $text"
    }
    line ""
    line "Constraints: $sdc with SIGNOFF_MODE=$mode, [llength $sdc_warnings] warnings"
    foreach text $sdc_warnings {
        line "  $text"
    }
    set references {}
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $key ,] clock name
            set times [clock_arrivals [list $::clock_arrival::chosen($key)]]
            set arrival unknown
            if {[dict exists $times $clock]} {
                set arrival [fmt [ns [lindex [dict values [dict get $times $clock]] 0]]]
                dict set references $clock $arrival
            }
            line "  port delays of $clock count from $name, reached at $arrival ns"
        }
    }

    # setup and hold over the die
    set setup_wns [ns [sta::worst_slack_cmd max]]
    set setup_tns [ns [sta::total_negative_slack_cmd max]]
    set setup_count [sta::endpoint_violation_count max]
    set hold_wns [ns [sta::worst_slack_cmd min]]
    set hold_tns [ns [sta::total_negative_slack_cmd min]]
    set hold_count [sta::endpoint_violation_count min]
    foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "unparsed slack figure $value"
        }
    }
    line ""
    line "Slack (ns)"
    set columns "  %-6s %9s %9s %10s"
    line [format $columns check WNS TNS endpoints]
    line [format $columns setup [fmt $setup_wns] [fmt $setup_tns] $setup_count]
    line [format $columns hold [fmt $hold_wns] [fmt $hold_tns] $hold_count]
    if {$setup_wns < 0} {
        fail "setup: worst slack [fmt $setup_wns] ns, $setup_count endpoints"
    }
    if {$hold_wns < 0} {
        fail "hold: worst slack [fmt $hold_wns] ns, $hold_count endpoints"
    }

    # converter inputs, by the partition that registers them
    set adc [get_ports {adc_data[*]}]
    lassign [port_groups $adc min] hold_groups reached
    lassign [port_groups $adc max] setup_groups -
    set unreached {}
    foreach port $adc {
        if {[get_full_name $port] ni [concat {*}[dict values $reached]]} {
            lappend unreached [get_full_name $port]
        }
    }
    if {[llength $unreached]} {
        fail "adc_data: [llength $unreached] ports reach no timed endpoint: [lrange $unreached 0 7]"
    }
    line ""
    line "Converter inputs (ns)"
    set columns "  %-8s %-17s %8s %8s  %s"
    line [format $columns level ports hold setup "worst hold path"]
    foreach level [lsort [dict keys $hold_groups]] {
        lassign [dict get $hold_groups $level] hold start end
        set setup [expr {[dict exists $setup_groups $level] ? [lindex [dict get $setup_groups $level] 0] : "INF"}]
        set ports [lsort -unique [dict get $reached $level]]
        line [format $columns $level [bits_label $ports] [fmt $hold] [fmt $setup] "$start -> $end"]
    }
    foreach copy $copies {
        if {![dict exists $hold_groups $copy]} {
            fail "adc_data: no converter input reaches $copy"
        }
    }

    # every memory input, by instance
    line ""
    line "Memory inputs (ns)"
    set columns "  %-8s %-40s %7s %8s %-12s %8s %-12s"
    line [format $columns level instance timed hold pin setup pin]
    set memory_cells {}
    foreach memory $memories {
        lappend memory_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $memory" *]
    }
    foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memory_cells] {
        set name [get_full_name $cell]
        set inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend inputs $pin
            }
        }
        lassign [worst_pin $inputs slack_min] hold hold_pin timed
        lassign [worst_pin $inputs slack_max] setup setup_pin -
        set level [owner $cell]
        if {$level ne "top"} {
            set name [string range $name [string length $level/] end]
        }
        line [format $columns $level $name $timed/[llength $inputs] [fmt $hold] [file tail $hold_pin] [fmt $setup] [file tail $setup_pin]]
        if {!$timed} {
            fail "memory [get_full_name $cell]: none of its [llength $inputs] inputs is timed"
        }
    }
    if {![llength $memory_cells]} {
        fail "memories: no instance of $memories found"
    }

    # transmitter and report stream ports
    line ""
    line "Transmitter and report ports (ns)"
    set columns "  %-10s %-7s %8s %-14s %8s %-14s"
    line [format $columns group dir setup port hold port]
    set port_groups {}
    foreach port [get_ports {tx_* rpt_*}] {
        dict lappend port_groups [regsub {\[\d+\]$} [get_full_name $port] {}] $port
    }
    foreach group [lsort [dict keys $port_groups]] {
        set ports [dict get $port_groups $group]
        lassign [worst_pin $ports slack_max] setup setup_port timed_setup
        lassign [worst_pin $ports slack_min] hold hold_port timed_hold
        line [format $columns $group [get_property [lindex $ports 0] direction] \
            [fmt $setup] $setup_port [fmt $hold] $hold_port]
        if {!$timed_setup || !$timed_hold} {
            fail "port group $group is not timed for both setup and hold"
        }
    }

    # clock arrival at registers and memories, by level
    set groups [clock_pin_groups]
    set statistics [arrival_statistics $groups [clock_arrivals [concat {*}[dict values $groups]]]]
    line ""
    line "Clock arrival at clock pins (ns, mean of early and late)"
    set columns "  %-9s %-8s %-9s %6s %7s %7s %7s %7s"
    line [format $columns clock level kind pins min mean max spread]
    foreach clock [lsort [dict keys $statistics]] {
        set rows [dict get $statistics $clock]
        foreach key [lsort [dict keys $rows]] {
            lassign [dict get $rows $key] count min mean max
            line [format $columns $clock {*}$key $count [fmt $min] [fmt $mean] [fmt $max] [fmt [expr {$max - $min}]]]
        }
        if {![dict exists $rows {top registers}]} continue
        set top_mean [lindex [dict get $rows {top registers}] 2]
        if {[dict exists $references $clock]} {
            line [format "  %-9s port delay reference stands %+.3f ns from the top's registers, whose mean the top level's own sign-off uses" \
                $clock [expr {[dict get $references $clock] - $top_mean}]]
        }
        foreach copy $copies {
            if {[dict exists $rows [list $copy registers]]} {
                line [format "  %-9s %s registers stand %+.3f ns from the top's registers" $clock $copy \
                    [expr {[lindex [dict get $rows [list $copy registers]] 2] - $top_mean}]]
            }
        }
    }

    # worst paths
    set outputs [get_ports -filter "direction == output" {tx_* rpt_*}]
    set sections [list \
        "Worst setup paths" {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3} \
        "Worst hold paths" {report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3} \
        "Worst setup endpoints" {report_checks -path_delay max -group_path_count 30 -format end -digits 3} \
        "Worst hold endpoints" {report_checks -path_delay min -group_path_count 30 -format end -digits 3} \
        "Worst hold path from adc_data" {report_checks -from $adc -path_delay min -fields {slew cap} -digits 3} \
        "Worst paths to tx_* and rpt_* outputs" {report_checks -to $outputs -path_delay min_max -fields {slew cap} -digits 3}]
    foreach {title command} $sections {
        line ""
        line $title
        line [capture $command]
    }
} message]

if {$failed} {
    fail "stopped: $message"
}
set report_path [setting FLAT_REPORT build/[setting FLAT_TOP_LEVEL mer_top]/reports/flat_${mode}_$corner.txt]
set summary "flat $mode $corner:"
if {[info exists setup_wns]} {
    append summary [format " setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $setup_wns $setup_tns $hold_wns $hold_tns]
}
append summary [expr {[llength $failures] ? ", FAIL ([llength $failures] failures)" : ", PASS"}]
if {[llength $failures]} {
    line ""
    line "Failures"
    foreach text $failures {
        line "  $text"
    }
}
line ""
line $summary

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts $summary
exit [expr {[llength $failures] ? 1 : 0}]
