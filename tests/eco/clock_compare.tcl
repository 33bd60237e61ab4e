set name $env(ECO_CLOCK_NAME)
set report $env(ECO_CLOCK_REPORT)
set frozen [expr {[info exists env(ECO_CLOCK_FROZEN)] && $env(ECO_CLOCK_FROZEN)}]
file mkdir [file dirname $report]
file delete $report
set failures {}
set lines {}

proc read_measurement {path} {
    if {![file isfile $path]} {
        error "no measurement $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set found [dict create nets {} loads {} arrivals {} extraction {}]
    foreach line [split [string trimright $text \n] \n] {
        switch -- [lindex $line 0] {
            database {
                dict set found database [lindex $line 1]
                dict set found checksum [lindex $line 2]
            }
            clocks {
                dict set found clocks [lindex $line 1]
            }
            net {
                lassign $line kind net clocks length shapes
                dict set found nets $net [list $clocks $length $shapes]
            }
            load {
                dict update found loads loads {
                    dict lappend loads [lindex $line 1] [lindex $line 2]
                }
            }
            arrival {
                lassign $line kind pin clock slow_early slow_late fast_early fast_late
                dict set found arrivals [list $pin $clock] [dict create \
                    slow [list $slow_early $slow_late] fast [list $fast_early $fast_late]]
            }
            extraction {
                dict set found extraction [lindex $line 1] [lrange $line 2 3]
            }
            time {
                dict set found time [lindex $line 1]
            }
            default {
                error "unparsed line in $path: [string range $line 0 79]"
            }
        }
    }
    foreach key {database clocks time} {
        if {![dict exists $found $key]} {
            error "$path has no $key line"
        }
    }
    if {![dict size [dict get $found nets]]} {
        error "$path holds no clock net"
    }
    if {![dict size [dict get $found arrivals]]} {
        error "$path holds no arrival"
    }
    if {[lsort [dict keys [dict get $found extraction]]] ne {fast slow}} {
        error "$path lacks an extraction corner"
    }
    return $found
}

foreach side {input output} {
    set path $env(ECO_CLOCK_[string toupper $side])
    if {[catch {set measured($side) [read_measurement $path]} message]} {
        lappend failures $message
    }
}
if {[llength $failures]} {
    set lines [lmap failure $failures {string cat "FAIL: " $failure}]
    lappend lines "eco-clock-wires $name: FAIL, cannot compare"
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    exit 1
}
set input $measured(input)
set output $measured(output)

lappend lines "$name: [dict get $output database] against [dict get $input database]"
foreach side {input output} {
    set measurement $measured($side)
    set extraction [dict get $measurement extraction]
    set load_count 0
    dict for {net pins} [dict get $measurement loads] {
        incr load_count [llength $pins]
    }
    lappend lines [format "%-6s %s (md5 %s), %d clock nets of %s with %d loads, extracted at %s and %s of nominal, measured in %.0f s" \
        $side [dict get $measurement database] [dict get $measurement checksum] [dict size [dict get $measurement nets]] \
        [join [dict get $measurement clocks] " and "] $load_count \
        [lindex [dict get $extraction slow] 1] [lindex [dict get $extraction fast] 1] [dict get $measurement time]]
}
if {[dict get $input clocks] ne [dict get $output clocks]} {
    lappend lines "the clocks differ: [dict get $input clocks] in the input, [dict get $output clocks] in the output"
}

# shapes in one list and not the other, each copy counted
proc shapes_missing {shapes others} {
    set counts [dict create]
    foreach shape $others {
        dict incr counts $shape
    }
    set missing 0
    foreach shape $shapes {
        if {[dict exists $counts $shape] && [dict get $counts $shape] > 0} {
            dict incr counts $shape -1
        } else {
            incr missing
        }
    }
    return $missing
}

# arrival change of each load clocked in both databases, of all loads or of those in the given dict,
# as the change of the mean of early and late, the early and the late change, and both means
proc arrival_changes {{pins all}} {
    set changes {}
    foreach key [dict keys [dict get $::output arrivals]] {
        if {$pins ne "all" && ![dict exists $pins [lindex $key 0]]} continue
        if {![dict exists $::input arrivals $key]} continue
        set before [dict get $::input arrivals $key]
        set after [dict get $::output arrivals $key]
        set change [dict create]
        foreach corner {slow fast} {
            lassign [dict get $before $corner] early late
            lassign [dict get $after $corner] new_early new_late
            set mean [expr {($early + $late) / 2.0}]
            set new_mean [expr {($new_early + $new_late) / 2.0}]
            dict set change $corner [list [expr {$new_mean - $mean}] [expr {$new_early - $early}] \
                [expr {$new_late - $late}] $mean $new_mean]
        }
        dict set changes $key $change
    }
    return $changes
}

proc largest {changes corner} {
    set best {}
    dict for {key change} $changes {
        set value [lindex [dict get $change $corner] 0]
        if {![llength $best] || abs($value) > abs([lindex $best 0])} {
            set best [list $value {*}$key {*}[lrange [dict get $change $corner] 1 end]]
        }
    }
    return $best
}

proc describe {best corner} {
    if {![llength $best]} {
        return "$corner: no load clocked in both databases"
    }
    lassign $best value pin clock early late before after
    return [format "%s: %+.4f ns at %s (%s), %.4f to %.4f ns, early %+.4f ns, late %+.4f ns" \
        $corner $value $pin $clock $before $after $early $late]
}

# wiring of each clock net
set input_nets [dict get $input nets]
set output_nets [dict get $output nets]
set all_nets [lsort -unique [concat [dict keys $input_nets] [dict keys $output_nets]]]
set changed {}
set added 0
set removed 0
set net_lines {}
set sinks [dict create]
foreach net $all_nets {
    set loads {}
    foreach measurement [list $input $output] {
        if {[dict exists $measurement loads $net]} {
            lappend loads {*}[dict get $measurement loads $net]
        }
    }
    set loads [lsort -unique $loads]
    if {![dict exists $input_nets $net]} {
        lassign [dict get $output_nets $net] clocks length shapes
        lappend net_lines [format "added    %s (%s): %d shapes, %.1f um, %d loads" $net [join $clocks ,] \
            [llength $shapes] $length [llength $loads]]
        incr added
    } elseif {![dict exists $output_nets $net]} {
        lassign [dict get $input_nets $net] clocks length shapes
        lappend net_lines [format "removed  %s (%s): %d shapes, %.1f um, %d loads" $net [join $clocks ,] \
            [llength $shapes] $length [llength $loads]]
        incr removed
    } else {
        lassign [dict get $input_nets $net] clocks length shapes
        lassign [dict get $output_nets $net] new_clocks new_length new_shapes
        if {$shapes eq $new_shapes} continue
        lappend net_lines [format "changed  %s (%s): %d to %d shapes, %d removed and %d added, %.1f to %.1f um, %d loads" \
            $net [join $new_clocks ,] [llength $shapes] [llength $new_shapes] [shapes_missing $shapes $new_shapes] \
            [shapes_missing $new_shapes $shapes] $length $new_length [llength $loads]]
    }
    lappend changed $net
    foreach pin $loads {
        dict lappend sinks $pin $net
    }
}

# each changed net with its largest arrival change, then the largest over all the changed nets' loads
lappend lines [format "clock nets: %d in all, %d with changed wiring (%d added, %d removed)" \
    [llength $all_nets] [llength $changed] $added $removed]
set changes [arrival_changes $sinks]
foreach line $net_lines net $changed {
    set net_changes [dict filter $changes script {key change} {
        expr {$net in [dict get $sinks [lindex $key 0]]}
    }]
    set figures {}
    foreach corner {slow fast} {
        set best [largest $net_changes $corner]
        lappend figures [expr {[llength $best] ? [format "%s %+.4f ns" $corner [lindex $best 0]] : "$corner none"}]
    }
    lappend lines "$line, largest arrival change [join $figures {, }]"
}
set only_one 0
foreach side {input output} {
    set clocked($side) [dict create]
    foreach key [dict keys [dict get $measured($side) arrivals]] {
        dict lappend clocked($side) [lindex $key 0] [lindex $key 1]
    }
}
foreach pin [dict keys $sinks] {
    foreach side {input output} {
        set pin_clocks($side) {}
        if {[dict exists $clocked($side) $pin]} {
            set pin_clocks($side) [lsort [dict get $clocked($side) $pin]]
        }
    }
    if {$pin_clocks(input) ne $pin_clocks(output)} {
        incr only_one
    }
}
lappend lines "loads of the changed nets: [dict size $sinks], of which $only_one are clocked in one database only"
lappend lines "largest change of rise arrival (mean of early and late) at the loads of the changed nets:"
set summary {}
foreach corner {slow fast} {
    set best [largest $changes $corner]
    if {![llength $changed]} {
        lappend lines "  $corner: no clock net changed"
    } else {
        lappend lines "  [describe $best $corner]"
    }
    if {[llength $best]} {
        lappend summary [format "%+.4f ns %s at %s" [lindex $best 0] $corner [lindex $best 1]]
    } else {
        lappend summary "none $corner"
    }
}
set every [arrival_changes]
lappend lines "largest change at any clock net load ([dict size $every] in both databases):"
foreach corner {slow fast} {
    lappend lines "  [describe [largest $every $corner] $corner]"
}

# with ECO_CLOCK_FROZEN=1 the stage may change no clock wire
if {$frozen && [llength $changed]} {
    lappend failures "[llength $changed] clock nets changed wiring where none may: [lrange $changed 0 19]"
}
foreach failure $failures {
    lappend lines "FAIL: $failure"
}
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines [format "eco-clock-wires %s: %s %d clock nets, %d with changed wiring, largest arrival change at their loads %s" \
    $name $result [llength $all_nets] [llength $changed] [join $summary {, }]]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
