set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing file $path"
    }
    return $path
}

# run a command with its report output kept, passing its errors on
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts $text
        return -options $options $message
    }
    return $text
}

proc warnings {text} {
    return [lsearch -all -inline -regexp [split $text \n] {^Warning}]
}

proc owner {instance} {
    set parent [$instance parent]
    if {$parent eq [sta::top_instance]} {
        return top
    }
    return [get_full_name $parent]
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc fmt {value} {
    if {$value in {INF -INF ""}} {
        return $value
    }
    return [format %.3f $value]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
# the top and its partition, those of the four-channel releases unless the derivative's are named
set top_level [setting FLAT_TOP_LEVEL mer_top]
set part_level [setting FLAT_PART_LEVEL mer_part]
set top_netlist [setting FLAT_TOP_NETLIST build/$top_level/final.v]
set part_netlist [setting FLAT_PART_NETLIST build/$part_level/final.v]
# the extraction's corner files, its nominal capacitance 12% higher (slow) or lower (fast)
set top_spef [setting FLAT_TOP_SPEF build/$top_level/final_$corner.spef]
set part_spef [setting FLAT_PART_SPEF build/$part_level/final_$corner.spef]
# a copy may be given a parasitics file of its own, as "u_part2 FILE"
set copy_spefs [setting FLAT_COPY_SPEFS {}]
set sdc constraints/$top_level.$mode.sdc

# libraries of the corner
source flow/tech/sg13g2.tcl
set memories {}
foreach level [list $part_level $top_level] {
    source flow/$level/setup.tcl
    lappend memories {*}$block_memories
}
set memories [lsort -unique $memories]
set libraries [list [file join $tech_liberty_dir sg13g2_stdcell_[dict get $tech_corners $corner].lib]]
foreach memory $memories {
    lappend libraries [file join $tech_sram_dir lib ${memory}_[dict get $tech_sram_corners $corner].lib]
}
foreach path [concat $libraries [list $top_netlist $part_netlist $top_spef $part_spef $sdc] [dict values $copy_spefs]] {
    input_file $path
}
# a level's own extraction must come from the final database that its netlist was written with
source tests/common/stage_origin.tcl
foreach {netlist spef} [list $top_netlist $top_spef $part_netlist $part_spef] {
    set level_dir [file dirname $netlist]
    if {[file tail $netlist] eq "final.v" && [file dirname $spef] eq $level_dir
            && ![made_from [file join $level_dir extract_final.inputs] [file join $level_dir final.odb]]} {
        fail "parasitics: $spef was not extracted from [file join $level_dir final.odb]"
    }
}
foreach library $libraries {
    read_liberty $library
}

# both netlists, the partition a module of the top
read_verilog $part_netlist
read_verilog $top_netlist
link_design $top_level
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $part_level" *] {get_full_name $cell}]]
if {![llength $copies]} {
    error "$top_netlist holds no instance of $part_level"
}
dict for {copy path} $copy_spefs {
    if {$copy ni $copies} {
        error "FLAT_COPY_SPEFS names $copy, which is no copy of $part_level ($copies)"
    }
}

# parasitics, every file before the first timing query
proc read_parasitics {path {copy ""}} {
    set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $path]] 1]
    if {$divider eq ""} {
        error "$path has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    if {$copy eq ""} {
        set text [capture {read_spef $path}]
    } else {
        set text [capture {read_spef -path $copy $path}]
    }
    sta::set_path_divider /
    set found [warnings $text]
    if {[llength $found]} {
        fail "parasitics: [llength $found] warnings reading $path[expr {$copy eq {} ? {} : " into $copy"}], first: [lindex $found 0]"
    }
}
set spef_of(top) $top_spef
read_parasitics $top_spef
foreach copy $copies {
    set spef_of($copy) [expr {[dict exists $copy_spefs $copy] ? [dict get $copy_spefs $copy] : $part_spef}]
    read_parasitics $spef_of($copy) $copy
}

# every loaded net annotated: drivers by their level, partly annotated nets by the levels of
# driver and load, since a net that crosses a partition's edge takes parasitics from both files
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    error "unparsed report_parasitic_annotation output: [string range $annotation 0 200]"
}
set levels [concat top $copies]
foreach level $levels {
    set unannotated($level) 0
    set unloaded($level) 0
}
set partial {}
proc level_of {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return top
}
# a driver without loads, such as the tree builder's dummy loads or an unused bit, needs no parasitics
set section none
set driver_level ""
set partial_drivers 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section driver
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^  (\S+)} $line -> name] && $section eq "partial"} {
        dict incr partial [list $driver_level [level_of $name]]
    } elseif {[regexp {^ (\S+)} $line -> name] && $section eq "partial"} {
        set driver_level [level_of $name]
        incr partial_drivers
    } elseif {[regexp {^ (\S+)} $line -> name] && $section eq "driver"} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "unparsed report_parasitic_annotation line: $line"
        }
        set net [$pin net]
        if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])} {
            incr unloaded([level_of $name])
        } else {
            incr unannotated([level_of $name])
        }
    }
}
set parsed 0
foreach level $levels {
    incr parsed [expr {$unannotated($level) + $unloaded($level)}]
}
if {$parsed != $unannotated_count || $partial_drivers != $partial_count} {
    error "report_parasitic_annotation counts $unannotated_count unannotated and $partial_count partly annotated drivers, $parsed and $partial_drivers of them parsed"
}
set annotation_lines {}
foreach level $levels {
    lappend annotation_lines [format "%-8s %-36s %6d unannotated drivers, %4d drivers without loads" \
        $level $spef_of($level) $unannotated($level) $unloaded($level)]
    if {$unannotated($level)} {
        fail "parasitics: $level has $unannotated($level) unannotated drivers with $spef_of($level)"
    }
}
dict for {pair count} $partial {
    lassign $pair from to
    lappend annotation_lines "$count loads in $to of nets driven from $from have no parasitics"
    fail "parasitics: $count loads in $to of nets driven from $from have no parasitics"
}

# constraints of the mode as sign-off reads them, with scan_en held by case analysis
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc_text [capture {read_sdc $sdc}]
set sdc_warnings [warnings $sdc_text]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# the clock edge that a cell's register or latch acts on, rise for any other cell
proc active_edge {pin} {
    if {[$pin is_top_level_port]} {
        return rise
    }
    set name [get_property [$pin instance] ref_name]
    if {![info exists ::active_edges($name)]} {
        set edges {}
        foreach arc_set [[lindex [get_lib_cells */$name] 0] timing_arc_sets] {
            if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
            foreach arc [$arc_set timing_arcs] {
                lappend edges [$arc from_edge_name]
            }
        }
        set ::active_edges($name) [expr {[lsort -unique $edges] eq "fall" ? "fall" : "rise"}]
    }
    return $::active_edges($name)
}

# {clock {pin seconds}}: latency of the active edge at each clock pin, midway between early and late
proc clock_arrivals {pins} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator [active_edge $pin] $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            }
            $paths finish
        }
        dict for {clock values} $times {
            dict set found $clock $pin [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        }
    }
    return $found
}

# clock pins of registers and memories, grouped by level
proc clock_pin_groups {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set instance [$pin instance]
        set kind registers
        if {[get_property $instance ref_name] in $::memories} {
            set kind memories
        }
        dict lappend groups [list [owner $instance] $kind] $pin
    }
    return $groups
}

# {clock {{level kind} {pins min mean max}}} in ns, for the groups of clock pins that a clock reaches
proc arrival_statistics {groups arrivals} {
    set found {}
    dict for {clock times} $arrivals {
        dict for {key pins} $groups {
            set values {}
            foreach pin $pins {
                if {[dict exists $times $pin]} {
                    lappend values [ns [dict get $times $pin]]
                }
            }
            if {![llength $values]} continue
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set found $clock $key [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        }
    }
    return $found
}
