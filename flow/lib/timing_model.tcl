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

proc model_worst_slacks {} {
    return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# the model of the current session into path, its setup and hold values with the SDC's derate and
# its delay arcs without it. write_timing_model sets the derate aside while it times the block, and
# where the model is used a cell-delay derate reaches its delay arcs but not its checks, so a plain
# model reads setup and hold up to 162 ps better than the extracted block (run r11). A second model
# is written from delays annotated with the derate, and only its check groups are taken.
proc write_derated_timing_model {library cell path} {
    set work [file join [file dirname $path] [file rootname [file tail $path]].work]
    file delete -force $work
    file mkdir $work
    set plain [file join $work plain.lib]
    set derated [file join $work derated.lib]
    write_timing_model -library_name $library -cell_name $cell $plain

    set derates [model_delay_derates $work]
    puts "timing model: delay derates $derates"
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
    file rename -force $path.new $path
    file delete -force $work
}
