# {early {cell F net F} late {cell F net F}}: the global delay derates of the session's SDC, as
# write_sdc gives them back. A derate on objects, on clock or data paths alone, on one transition
# or on checks cannot be carried this way and stops the session.
proc model_delay_derates {work} {
    set sdc [file join $work derates.sdc]
    write_sdc -no_timestamp $sdc
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    file delete $sdc
    set derates {early {cell 1.0 net 1.0} late {cell 1.0 net 1.0}}
    foreach line $lines {
        if {![string match "set_timing_derate *" $line]} continue
        set side ""
        set types {}
        set value ""
        foreach word [lrange $line 1 end] {
            switch -- $word {
                -early - -late { set side [string range $word 1 end] }
                -cell_delay { lappend types cell }
                -net_delay { lappend types net }
                default {
                    if {$value eq "" && [string is double -strict $word]} {
                        set value $word
                    } else {
                        error "timing model: derate not carried into the view: $line"
                    }
                }
            }
        }
        if {$side eq "" || $value eq ""} {
            error "timing model: derate not carried into the view: $line"
        }
        if {![llength $types]} {
            set types {cell net}
        }
        foreach type $types {
            dict set derates $side $type $value
        }
    }
    return $derates
}

# every delay arc of the session annotated with its own delay, the minimum times the early derate
# and the maximum times the late one, wires by the net derate and cell arcs by the cell derate;
# timing checks keep their library values, as the SDC takes no check derate. The arcs are
# annotated through the timing graph, not an SDF, since the flat netlist's names hold dividers.
set model_delay_roles {wire combinational {Reg Clk to Q} {Reg Set/Clr} {Latch D to Q} {Latch En to Q}
    {tristate enable} {tristate disable}}
set model_check_roles {setup hold recovery removal width period skew nochange {latch setup} {latch hold}}

proc model_annotate_derated {derates} {
    set scene [sta::cmd_scene]
    set pins [get_pins -hierarchical *]
    set ports [[sta::top_instance] pin_iterator]
    while {[$ports has_next]} {
        lappend pins [$ports next]
    }
    $ports finish
    set arcs {}
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role in $::model_check_roles} continue
                if {$role ni $::model_delay_roles} {
                    $edges finish
                    error "timing model: timing arc of role $role from [get_full_name [$edge from_pin]]"
                }
                set type [expr {$role eq "wire" ? "net" : "cell"}]
                foreach arc [$edge timing_arcs] {
                    lappend arcs [list $edge $arc \
                        [expr {[$edge arc_delay $arc $scene min] * [dict get $derates early $type]}] \
                        [expr {[$edge arc_delay $arc $scene max] * [dict get $derates late $type]}]]
                }
            }
            $edges finish
        }
    }
    # every delay is read before the first annotation, which invalidates the others
    foreach item $arcs {
        lassign $item edge arc early late
        sta::set_arc_delay $edge $arc $scene min $early
        sta::set_arc_delay $edge $arc $scene max $late
    }
    return [llength $arcs]
}

# the timing groups of a Liberty file written by write_timing_model, each as its lines, with the
# lines outside them in between; a check group is one whose timing_type is a setup or hold check
proc model_liberty_groups {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set items {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth == 0} {
            lappend items [list line [list $line]]
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend items [list group $group]
        }
    }
    if {$depth != 0} {
        error "timing model: unbalanced timing group in $path"
    }
    return $items
}

proc model_is_check {group} {
    foreach line $group {
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            return [regexp {^(setup|hold|recovery|removal)_} $type]
        }
    }
    return 0
}

# the model without derate with the setup and hold groups of the derated one. Both are written from
# the same netlist, so they must match line for line but for numbers; the check groups must also
# match but for their values.
proc model_merge_checks {plain derated out} {
    set plain_items [model_liberty_groups $plain]
    set derated_items [model_liberty_groups $derated]
    if {[llength $plain_items] != [llength $derated_items]} {
        error "timing model: $plain and $derated differ in their groups"
    }
    set number {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?}
    set merged {}
    set checks 0
    foreach a $plain_items b $derated_items {
        lassign $a kind lines
        lassign $b other_kind other_lines
        set skeleton [regsub -all -- $number [join $lines \n] #]
        set other_skeleton [regsub -all -- $number [join $other_lines \n] #]
        if {$kind ne $other_kind || $skeleton ne $other_skeleton} {
            error "timing model: $plain and $derated differ at: [lindex $lines 0]"
        }
        if {$kind eq "group" && [model_is_check $lines]} {
            lappend merged {*}$other_lines
            incr checks
        } else {
            lappend merged {*}$lines
        }
    }
    set handle [open $out w]
    puts $handle [join $merged \n]
    close $handle
    return $checks
}

# the late less the early arrival at each output, by the output's transition and the source port of
# the clock that launches it, on paths from registers: {port {clock_port {rise ns fall ns}}}
proc model_early_offsets {} {
    set offsets {}
    foreach port [get_ports * -filter "direction == output"] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set late {}
            set early {}
            foreach side {max min} {
                foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 100 \
                    -endpoint_path_count 100] {
                    if {[$end is_unconstrained]} continue
                    if {[[[[$end path] start_path] pin] is_top_level_port]} continue
                    set clock [sta::get_property $end startpoint_clock]
                    if {$clock in {"" NULL}} continue
                    set arrival [expr {[$end data_arrival_time] * 1e9}]
                    foreach source [get_property $clock sources] {
                        set key [get_full_name $source]
                        if {$side eq "max"} {
                            if {![dict exists $late $key] || $arrival > [dict get $late $key]} {
                                dict set late $key $arrival
                            }
                        } elseif {![dict exists $early $key] || $arrival < [dict get $early $key]} {
                            dict set early $key $arrival
                        }
                    }
                }
            }
            dict for {key arrival} $late {
                if {![dict exists $early $key]} {
                    error "timing model: $name has no early $rf arrival from $key"
                }
                set offset [expr {$arrival - [dict get $early $key]}]
                if {$offset < -1e-6} {
                    error "timing model: $name reads its early $rf arrival from $key after its late one"
                }
                dict set offsets $name $key $rf [expr {max($offset, 0.0)}]
            }
        }
    }
    return $offsets
}

# a table's numbers less the offset, where the lines are those of one cell_rise or cell_fall group
proc model_shift_table {lines offset} {
    set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
    set shifted {}
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*values\(} $line]} {
            set inside 1
        }
        if {$inside} {
            set parts [regexp -all -inline -indices -- $number $line]
            foreach range [lreverse $parts] {
                lassign $range first last
                set value [format %.5f [expr {[string range $line $first $last] - $offset}]]
                set line [string replace $line $first $last $value]
            }
            if {[string match *)* $line]} {
                set inside 0
            }
        }
        lappend shifted $line
    }
    return $shifted
}

# two groups beside a clock-to-output group: its rising arc and its falling arc, each earlier by the
# offset of its transition. OpenSTA keeps one of two groups with the same arcs, so each early group
# carries one transition, and it takes the earlier of the parallel arcs for hold and the later for
# setup.
proc model_early_groups {group offsets} {
    set head {}
    set tables {}
    set name ""
    set depth 0
    foreach line [lrange $group 1 end-1] {
        if {$depth == 0 && [regexp {^\s*(\w+)\(.*\{\s*$} $line -> name]} {
            dict set tables $name [list $line]
            incr depth
            continue
        }
        if {$depth == 0} {
            lappend head $line
            continue
        }
        dict lappend tables $name $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    set early {}
    foreach rf {rise fall} {
        if {![dict exists $tables cell_$rf]} continue
        if {![dict exists $offsets $rf]} {
            error "timing model: no early $rf arrival for [string trim [join $head]]"
        }
        lappend early [lindex $group 0] {*}$head
        lappend early {*}[model_shift_table [dict get $tables cell_$rf] [dict get $offsets $rf]]
        if {[dict exists $tables ${rf}_transition]} {
            lappend early {*}[dict get $tables ${rf}_transition]
        }
        lappend early [lindex $group end]
    }
    return $early
}

# the model at path with early clock-to-output groups added after each rising or falling edge group
proc model_add_early_groups {path offsets} {
    set lines {}
    set pin ""
    set added 0
    set shifts {}
    foreach item [model_liberty_groups $path] {
        lassign $item kind group
        lappend lines {*}$group
        if {$kind eq "line"} {
            regexp {^\s*pin\("?([^")]+)"?\)\s*\{} [lindex $group 0] -> pin
            continue
        }
        set type ""
        set related ""
        foreach line $group {
            regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
            regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
        }
        if {$type ni {rising_edge falling_edge}} continue
        if {![dict exists $offsets $pin $related]} {
            error "timing model: no early arrival at $pin from $related"
        }
        set offset [dict get $offsets $pin $related]
        lappend lines {*}[model_early_groups $group $offset]
        lappend shifts {*}[dict values $offset]
        incr added
    }
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
    if {$added} {
        set shifts [lsort -real $shifts]
        puts [format "timing model: %d clock-to-output groups with early arcs, %.1f to %.1f ps earlier" \
            $added [expr {[lindex $shifts 0] * 1e3}] [expr {[lindex $shifts end] * 1e3}]]
    }
    return $added
}

proc model_worst_slacks {} {
    return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# the model of the current session into path, its setup and hold values with the SDC's derate and
# its delay arcs without it. write_timing_model sets the derate aside while it times the block, and
# where the model is used a cell-delay derate reaches its delay arcs but not its checks, so a plain
# model reads setup and hold up to 162 ps better than the extracted block (run r11). A second model
# is written from delays annotated with the derate, and only its check groups are taken.
# write_timing_model gives each output one clock-to-output delay, that of its latest path, which
# reads hold at the top later than flat timing (0.038 ns on mer8_part in run r38); early groups
# beside each give the earliest path, measured without derate before the annotation.
proc write_derated_timing_model {library cell path} {
    set work [file join [file dirname $path] [file rootname [file tail $path]].work]
    file delete -force $work
    file mkdir $work
    set plain [file join $work plain.lib]
    set derated [file join $work derated.lib]
    write_timing_model -library_name $library -cell_name $cell $plain

    set derates [model_delay_derates $work]
    puts "timing model: delay derates $derates"
    unset_timing_derate
    set offsets [model_early_offsets]
    dict for {side types} $derates {
        dict for {type value} $types {
            set_timing_derate -$side -${type}_delay $value
        }
    }
    set derated_slacks [model_worst_slacks]
    puts "timing model: [model_annotate_derated $derates] delay arcs annotated with derate"
    # without the SDC's derate, the annotated delays must time the block as the derate did
    unset_timing_derate
    foreach derated_slack $derated_slacks annotated_slack [model_worst_slacks] side {setup hold} {
        if {abs($annotated_slack - $derated_slack) > 1e-13} {
            error "timing model: worst $side slack [sta::format_time $annotated_slack 4] on the annotated delays,\
                [sta::format_time $derated_slack 4] with the derate"
        }
    }
    write_timing_model -library_name $library -cell_name $cell $derated

    puts "timing model: [model_merge_checks $plain $derated $path.new] setup and hold groups with derate"
    model_add_early_groups $path.new $offsets
    file rename -force $path.new $path
    file delete -force $work
}
