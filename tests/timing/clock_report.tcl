set lines {}

proc line {args} {
    lappend ::lines [join $args]
}

proc statistics_line {clock label row} {
    lassign $row count min mean max
    foreach value [list $min $mean $max] {
        if {![string is double -strict $value]} {
            error "unparsed arrival $value for $clock $label"
        }
    }
    line [format $::pin_columns $clock $label $count [fmt $min] [fmt $mean] [fmt $max] [fmt [expr {$max - $min}]]]
}

# centres in um of a level's placed standard cells, by their names without the escapes of DEF;
# scan and string search, since a regular expression on each of the 250,000 lines took 40 s
proc cell_centres {def design sizes} {
    set handle [open [input_file $def]]
    set centres {}
    set units ""
    set inside 0
    while {[gets $handle text] >= 0} {
        if {!$inside} {
            if {[regexp {^DESIGN\s+(\S+)} $text -> name] && $name ne $design} {
                close $handle
                error "$def holds design $name, not $design"
            }
            regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $text -> units
            set inside [string match "COMPONENTS *" $text]
            continue
        }
        if {[string match "END COMPONENTS*" $text]} break
        if {[scan $text " - %s %s" instance master] != 2} continue
        set at [string first "+ PLACED (" $text]
        if {$at < 0} {
            set at [string first "+ FIXED (" $text]
        }
        if {$at < 0 || [scan [string range $text $at end] "+ %*s ( %d %d ) %s" x y orientation] != 3} {
            close $handle
            error "unparsed component in $def: $text"
        }
        if {![dict exists $sizes $master]} continue
        lassign [dict get $sizes $master] width height
        if {$orientation in {E W FE FW}} {
            lassign [list $height $width] width height
        }
        dict set centres [string map {\\ {}} $instance] [list [expr {double($x) / $units + $width / 2.0}] \
            [expr {double($y) / $units + $height / 2.0}]]
    }
    close $handle
    if {$units eq "" || ![dict size $centres]} {
        error "no placed standard cell or no units in $def"
    }
    return $centres
}

# cells on the latest clock path from the clock port to a pin
proc clock_depth {pin} {
    if {![info exists ::clock_depths($pin)]} {
        set depth ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![string match "*(clock prop)*" [$path tag]]} continue
            set depth 0
            foreach step [$path pins] {
                if {[$step is_driver] && ![$step is_top_level_port]} {
                    incr depth
                }
            }
            break
        }
        $paths finish
        set ::clock_depths($pin) $depth
    }
    return $::clock_depths($pin)
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set failed [catch {
    set ::env(FLAT_MODE) func
    source tests/timing/flat_design.tcl

    line "Clock arrival of $top_level with [llength $copies] copies of $part_level, $corner corner, $mode mode"
    line "sta [sta::version], flat netlists with extracted parasitics, propagated clocks, 5% early and late derates"
    line "Arrivals count from the clock port and are the mean of early and late, in ns."
    line ""
    line "Parasitics"
    foreach text $annotation_lines {
        line "  $text"
    }

    # register and memory clock pins, by level and over the die
    set groups [clock_pin_groups]
    set all_pins [concat {*}[dict values $groups]]
    set register_pins {}
    dict for {key pins} $groups {
        if {[lindex $key 1] eq "registers"} {
            lappend register_pins {*}$pins
        }
    }
    dict set groups {die registers} $register_pins
    dict set groups {die all} $all_pins
    set arrivals [clock_arrivals $all_pins]
    set statistics [arrival_statistics $groups $arrivals]

    set clocked {}
    dict for {clock times} $arrivals {
        foreach pin [dict keys $times] {
            dict set clocked $pin 1
        }
    }
    set unclocked {}
    foreach pin $all_pins {
        if {![dict exists $clocked $pin]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        fail "[llength $unclocked] register or memory clock pins see no clock: [lrange $unclocked 0 4]"
    }

    line ""
    line "Clock pins"
    set pin_columns "  %-9s %-18s %6s %7s %7s %7s %7s"
    line [format $pin_columns clock group pins min mean max skew]
    set order [concat [list {top registers}] [lmap copy $copies {list $copy registers}] \
        [list {top memories}] [lmap copy $copies {list $copy memories}] [list {die registers} {die all}]]
    foreach clock {core_clk ring_clk} {
        if {![dict exists $statistics $clock]} {
            fail "$clock reaches no register"
            continue
        }
        set rows [dict get $statistics $clock]
        foreach key $order {
            if {[dict exists $rows $key]} {
                statistics_line $clock [join $key " "] [dict get $rows $key]
            } elseif {[lindex $key 1] eq "registers"} {
                fail "$clock reaches no register of [lindex $key 0]"
            }
        }
    }

    # every memory clocked
    foreach key [dict keys $groups] {
        if {[lindex $key 1] ne "memories"} continue
        foreach pin [dict get $groups $key] {
            if {![dict exists $clocked $pin]} {
                fail "memory clock pin [get_full_name $pin] sees no clock"
            }
        }
    }

    # the report buffers' designed skew against the top's registers, judged at the slow corner
    # against the budget of the specification's clocking section
    set skew_budget [setting CLOCK_SKEW_BUDGET "0.4 0.9"]
    if {$corner eq "slow"} {
        set rows [dict get $statistics core_clk]
        if {![dict exists $rows {top memories}] || ![dict exists $rows {top registers}]} {
            fail "no arrival of the top's memories or registers on core_clk"
        } else {
            set offset [expr {[lindex [dict get $rows {top registers}] 2] - [lindex [dict get $rows {top memories}] 2]}]
            lassign $skew_budget low high
            set within [expr {$offset >= $low && $offset <= $high}]
            line ""
            line [format "Designed skew: top memories %.3f ns before the top registers, budget %.1f to %.1f ns: %s" \
                $offset $low $high [expr {$within ? "PASS" : "FAIL"}]]
            if {!$within} {
                fail [format "top memories %.3f ns before the top registers, outside the budget of %.1f to %.1f ns" $offset $low $high]
            }
        }
    }

    # the report buffers' inputs lose the designed skew from their setup margin, which the
    # clocking section holds to a floor at the slow corner; tied inputs have no path and are left out
    set margin_floor [setting CLOCK_WRITE_MARGIN 0.5]
    if {$corner eq "slow"} {
        set worst ""
        set worst_pin ""
        set timed 0
        foreach clock_pin [dict get $groups {top memories}] {
            foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == input"] {
                if {$pin eq $clock_pin} continue
                set slack [get_property $pin slack_max]
                if {$slack eq "INF"} continue
                if {![string is double -strict $slack]} {
                    error "unparsed setup slack $slack at [get_full_name $pin]"
                }
                incr timed
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        if {!$timed} {
            fail "no timed input pin on the top's memories"
        } else {
            set within [expr {$worst >= $margin_floor}]
            line [format "Write setup margin: %.3f ns at %s, worst of %d timed memory inputs, floor %.1f ns: %s" \
                $worst $worst_pin $timed $margin_floor [expr {$within ? "PASS" : "FAIL"}]]
            if {!$within} {
                fail [format "write setup margin %.3f ns at %s, below the floor of %.1f ns" $worst $worst_pin $margin_floor]
            }
        }
    }

    # clock pins of each partition copy, from the top's driver to the first cells inside
    line ""
    line "Partition clock pins"
    set columns "  %-8s %-9s %-9s %-30s %7s %10s %10s"
    line [format $columns copy pin clock "top driver" arrival "inside min" "inside max"]
    foreach copy $copies {
        foreach port {clk_core clk_ring} {
            set pin [get_pins $copy/$port]
            if {[$pin net] eq "NULL"} {
                fail "$copy/$port is not connected at the top"
                continue
            }
            set drivers [lmap input [get_ports -quiet -of_objects [$pin net] -filter "direction == input"] {sta::get_port_pin $input}]
            foreach other [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
                if {![$other is_hierarchical]} {
                    lappend drivers $other
                }
            }
            set loads {}
            foreach load [get_pins -quiet -of_objects [[$pin term] net] -filter "direction == input"] {
                if {![$load is_hierarchical]} {
                    lappend loads $load
                }
            }
            if {[llength $drivers] != 1 || ![llength $loads]} {
                fail "$copy/$port: [llength $drivers] drivers and [llength $loads] loads inside, expected one driver and some loads"
                continue
            }
            set driver_times [clock_arrivals $drivers]
            set load_times [clock_arrivals $loads]
            if {[dict size $driver_times] != 1 || [dict size $load_times] != 1} {
                fail "$copy/$port: clocks at its driver [dict keys $driver_times], at its loads [dict keys $load_times], expected one"
                continue
            }
            set clock [lindex [dict keys $driver_times] 0]
            set driver_time [ns [lindex [dict values [dict get $driver_times $clock]] 0]]
            set load_values [lmap value [dict values [dict get $load_times $clock]] {ns $value}]
            line [format $columns $copy $port $clock [get_full_name [lindex $drivers 0]] [fmt $driver_time] \
                [fmt [tcl::mathfunc::min {*}$load_values]] [fmt [tcl::mathfunc::max {*}$load_values]]]
        }
    }

    # spare clusters against the functional registers of their clock around them, a cluster and
    # its distance as make spare-distance takes them; the partition's copies share one layout, so
    # one copy stands for all
    set spare_copy [setting CLOCK_SPARE_COPY u_part0]
    if {$spare_copy ni $copies} {
        error "CLOCK_SPARE_COPY names $spare_copy, which is no copy of $part_level ($copies)"
    }
    set spare_levels [list $part_level $spare_copy [setting FLAT_PART_DEF build/$part_level/final.def] \
        $top_level top [setting FLAT_TOP_DEF build/$top_level/final.def]]
    set spare_settings [interp create]
    $spare_settings eval [list source flow/lib/spare_mix.tcl]
    set spare_clock_pins [$spare_settings eval {set spare_clock_pins}]

    # the clocking section of doc/plan.rst designs one skew, the report buffers' lead of 0.65 ns on
    # the top's registers at the slow corner, and none in the partition, so it bounds both levels
    set spare_skew [setting CLOCK_SPARE_SKEW 0.65]

    # cell sizes, for the centres of placed cells
    set sizes {}
    set handle [open [input_file $tech_cell_lef]]
    set macro ""
    while {[gets $handle text] >= 0} {
        regexp {^\s*MACRO\s+(\S+)} $text -> macro
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
            dict set sizes $macro [list $width $height]
        }
    }
    close $handle

    line ""
    line "Spare clusters"
    line "  Rise arrival of each cluster's spare registers, their mean and spread, against the mean of the functional"
    line "  registers of their clock that lie within the level's spare distance of a cell of the cluster, in ns. Leaf is"
    line "  the distance in um from the cluster's clock buffer to the nearest other load of its clock leaf, and depth"
    line "  counts the cells from the clock port to the spare registers and, as a mean, to those registers."
    set spare_columns "  %-8s %-7s %-7s %-8s %7s %7s %10s %6s %10s %7s %11s"
    set spare_beyond {}
    foreach {level where def} $spare_levels {
        $spare_settings eval [list source flow/$level/spares.tcl]
        set limit [$spare_settings eval {set spare_max_distance}]
        set centres [cell_centres $def $level $sizes]
        line ""
        line [format "  %s in %s, within %.1f um (flow/%s/spares.tcl), placement of %s" $level $where $limit $level $def]
        line [format $spare_columns level copy cluster clock spares spread neighbours count difference leaf depth]

        # the level's spare cells by cluster, and its functional registers
        set parent [expr {$where eq "top" ? [sta::top_instance] : [sta::find_instance $where]}]
        set cells {}
        set spare_pins {}
        set buffers {}
        set children [$parent child_iterator]
        while {[$children has_next]} {
            set child [$children next]
            if {![$child is_leaf] || ![regexp {^spare_c(\d+)_(\S+)$} [get_name $child] -> cluster kind]} continue
            dict lappend cells $cluster [get_name $child]
            if {[string match flop* $kind]} {
                foreach name $spare_clock_pins {
                    dict lappend spare_pins $cluster [list [get_full_name $child] [$child find_pin $name]]
                }
            } elseif {$kind eq "clockbuf"} {
                dict set buffers $cluster $child
            }
        }
        $children finish
        if {![dict size $cells]} {
            fail "no spare cluster in $level ($where)"
            continue
        }
        set functional {}
        set key [list $where registers]
        foreach pin [expr {[dict exists $groups $key] ? [dict get $groups $key] : {}}] {
            set name [get_name [$pin instance]]
            if {[regexp {^spare_c\d+_} $name]} continue
            if {![dict exists $centres $name]} {
                error "no placement of [get_full_name [$pin instance]] in $def"
            }
            lappend functional [list $pin [dict get $centres $name]]
        }

        set spare_arrivals [clock_arrivals [lsearch -all -inline -not [lmap entry [concat {*}[dict values $spare_pins]] {
            lindex $entry 1
        }] NULL]]
        foreach cluster [lsort [dict keys $cells]] {
            set label "spare cluster c$cluster of $level[expr {$where eq "top" ? "" : " in $where"}]"
            set places {}
            foreach name [dict get $cells $cluster] {
                if {![dict exists $centres $name]} {
                    error "no placement of $name of $label in $def"
                }
                lappend places [dict get $centres $name]
            }
            if {![dict exists $spare_pins $cluster]} {
                fail "$label has no registers"
                continue
            }

            # the spare registers on one clock
            set spare_times {}
            set unclocked {}
            set registers [dict get $spare_pins $cluster]
            foreach entry $registers {
                lassign $entry name pin
                set clocked 0
                dict for {clock times} $spare_arrivals {
                    if {[dict exists $times $pin]} {
                        dict lappend spare_times $clock [ns [dict get $times $pin]]
                        set clocked 1
                    }
                }
                if {!$clocked} {
                    lappend unclocked $name
                }
            }
            if {[llength $unclocked]} {
                fail "$label: [llength $unclocked] of its [llength $registers] spare registers have no clock arrival ([join $unclocked {, }])"
                continue
            }
            if {[dict size $spare_times] != 1} {
                fail "$label: spare registers on [dict size $spare_times] clocks ([dict keys $spare_times])"
                continue
            }
            set clock [lindex [dict keys $spare_times] 0]
            set values [dict get $spare_times $clock]
            set spare_mean [mean $values]
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

            # functional registers of that clock within the distance of a cell of the cluster, those
            # beyond it from the cluster's outline passed over first
            set xs [lmap place $places {lindex $place 0}]
            set ys [lmap place $places {lindex $place 1}]
            lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$ys]] west east south north
            set clock_times [dict get $arrivals $clock]
            set near {}
            set near_pins {}
            foreach entry $functional {
                lassign $entry pin centre
                lassign $centre x y
                if {max($west - $x, $x - $east, 0) + max($south - $y, $y - $north, 0) > $limit
                        || ![dict exists $clock_times $pin]} continue
                foreach place $places {
                    if {[manhattan $centre $place] <= $limit} {
                        lappend near [ns [dict get $clock_times $pin]]
                        lappend near_pins $pin
                        break
                    }
                }
            }
            if {![llength $near]} {
                fail [format "%s: no functional register of %s within %.1f um" $label $clock $limit]
                continue
            }
            set near_mean [mean $near]
            set difference [expr {$spare_mean - $near_mean}]
            set spare_depth [clock_depth [lindex $registers 0 1]]
            set near_depth [mean [lmap pin $near_pins {clock_depth $pin}]]

            # the cluster buffer's leaf, its driver and the nearest other load
            set leaf ""
            set leaf_distance ""
            set stages ""
            if {[dict exists $buffers $cluster]} {
                set buffer [dict get $buffers $cluster]
                set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
                set output [lindex [get_pins -of_objects $buffer -filter "direction == output"] 0]
                set net [$input net]
                set buffer_centre [dict get $centres [get_name $buffer]]
                set driver ""
                set loads 0
                if {$net ne "NULL"} {
                    set leaf [get_full_name $net]
                    foreach pin [get_pins -of_objects $net] {
                        if {[$pin is_hierarchical]} continue
                        if {[get_property $pin direction] eq "output"} {
                            set driver $pin
                            continue
                        }
                        incr loads
                        set name [get_name [$pin instance]]
                        if {$pin eq $input || ![dict exists $centres $name]} continue
                        set distance [manhattan $buffer_centre [dict get $centres $name]]
                        if {$leaf_distance eq "" || $distance < $leaf_distance} {
                            set leaf_distance $distance
                        }
                    }
                }
                if {$driver ne ""} {
                    set times [clock_arrivals [list $driver $input $output]]
                    if {[dict exists $times $clock]} {
                        set times [dict get $times $clock]
                        set stages [lmap pin [list $driver $input $output] {
                            expr {[dict exists $times $pin] ? [ns [dict get $times $pin]] : ""}
                        }]
                        set leaf "$leaf of [get_full_name $driver] with $loads loads"
                    }
                }
            }
            line [format $spare_columns $level $where c$cluster $clock [fmt $spare_mean] [fmt $spread] [fmt $near_mean] \
                [llength $near] [format %+.3f $difference] [expr {$leaf_distance eq "" ? "n/a" : [format %.1f $leaf_distance]}] \
                [format "%d / %.1f" $spare_depth $near_depth]]

            # beyond the designed skew: the part of the difference that each step of the cluster's
            # clock adds, from the neighbours' mean to the leaf's driver, then to the buffer's input,
            # its output and the registers
            if {abs($difference) <= $spare_skew} continue
            set text [format "%s c%s on %s: spare registers %+.3f ns from the mean of %d registers within %.1f um" \
                $level $cluster $clock $difference [llength $near] $limit]
            if {$leaf eq ""} {
                append text ", its clock buffer on no leaf"
            } else {
                append text ", clock buffer on $leaf"
                if {$leaf_distance ne ""} {
                    append text [format ", %.1f um from the leaf's nearest other load" $leaf_distance]
                }
            }
            if {[llength $stages] == 3 && "" ni $stages} {
                lassign $stages driver_time input_time output_time
                set parts [list "leaf driver after the neighbours" [expr {$driver_time - $near_mean}] "wire to the buffer" \
                    [expr {$input_time - $driver_time}] "cluster buffer" [expr {$output_time - $input_time}] \
                    "wire to the registers" [expr {$spare_mean - $output_time}]]
                set largest ""
                foreach {part value} $parts {
                    append text [format ", %s %+.3f" $part $value]
                    if {$largest eq "" || $value * $difference > $largest_value * $difference} {
                        set largest $part
                        set largest_value $value
                    }
                }
                append text ", most from the $largest"
            }
            append text [format ", %d cells from the clock port against %.1f for the neighbours" $spare_depth $near_depth]
            lappend spare_beyond $text
        }
    }
    interp delete $spare_settings

    line ""
    line [format "Spare clusters beyond the designed skew of %.2f ns: %s" $spare_skew \
        [expr {[llength $spare_beyond] ? [llength $spare_beyond] : "none"}]]
    foreach text $spare_beyond {
        line "  $text"
        puts "spare cluster beyond the designed skew: $text"
    }
} message]

if {$failed} {
    fail "stopped: $message"
}
set report_path [setting CLOCK_REPORT build/[setting FLAT_TOP_LEVEL mer_top]/reports/clock_report_$corner.txt]
set summary "clock report $corner:"
if {[info exists statistics]} {
    foreach clock {core_clk ring_clk} {
        if {[dict exists $statistics $clock {die all}]} {
            lassign [dict get $statistics $clock {die all}] count min mean max
            append summary [format " %s %.3f to %.3f ns (skew %.3f) over %d pins," $clock $min $max [expr {$max - $min}] $count]
        }
    }
}
append summary [expr {[llength $failures] ? " FAIL ([llength $failures] failures)" : " PASS"}]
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
