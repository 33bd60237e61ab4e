source flow/lib/common.tcl

set mode $::env(IR_PASS)
set work_dir $::env(IR_DIR)
set feeds_dir $::env(IR_FEEDS_DIR)
set spef_file [file join $build_dir final.spef]
set result_file $::env(IR_RESULT)
set notes {}
if {$mode ni {workload default}} {
    error "IR_PASS $mode is neither workload nor default"
}

# read the activity file. The file closes with the sign-off's own loop that applies it, which is
# not run here, since it sets the activity below set_power_activity.
if {$mode eq "workload"} {
    set activity_file $::env(IR_ACTIVITY)
    set handle [open $activity_file]
    set activity [dict create]
    set line_number 0
    set trailer {}
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[llength $trailer]} {
            lappend trailer $line
            continue
        }
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            set name [subst -nocommands -novariables $name]
            if {![string is double -strict $density] || $density < 0
                || ![string is double -strict $duty] || $duty < 0 || $duty > 1} {
                close $handle
                error "$activity_file line $line_number: density $density or duty $duty out of range"
            }
            if {[dict exists $activity $name]} {
                close $handle
                error "$activity_file line $line_number: $name is set twice"
            }
            dict set activity $name [list $density $duty]
        } elseif {[string match "foreach {objects setter} *" $line]} {
            set trailer [list $line]
        } else {
            close $handle
            error "$activity_file line $line_number does not parse: $line"
        }
    }
    close $handle
    if {[llength $trailer] && (![info complete [join $trailer "\n"]] || [llength $trailer] != 6)} {
        error "$activity_file ends in [llength $trailer] lines that are not the sign-off's loop"
    }
    if {![dict size $activity]} {
        error "$activity_file sets no activity"
    }
}

# the grid's resistance is the kit LEF's. load_stage is not used, since analyze_power_grid takes a
# layer's resistance from the wire estimate when one is set, and the estimate's resistance that the
# database holds is put back to the LEF's.
read_libraries {typ}
read_db [stage_db final]
restore_kit_resistance
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
if {![regexp {_(\d+)p(\d+)V_} [dict get $tech_corners typ] -> volts decimals]} {
    error "no supply voltage in the corner name [dict get $tech_corners typ]"
}
set supply [expr "$volts.$decimals"]
read_spef $spef_file

# the partition level is fed where the top's vias land on its pins, the top level at its own pins
set runs {}
set partitions {}
set part_power 0.0
if {[llength $block_hardened]} {
    set part_power $::env(IR_PART_POWER)
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] getName] in $block_hardened} {
            lappend partitions [$inst getName]
        }
    }
    foreach net_name {VDD VSS} {
        set layers {}
        foreach bterm [[$db_block findNet $net_name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        if {[lsort -unique $layers] ne "TopMetal2"} {
            error "$net_name pins of $block are on [lsort -unique $layers], expected TopMetal2 alone"
        }
        lappend runs [list $net_name "[llength $layers] TopMetal2 pins" ""]
    }
} else {
    set patterns {}
    foreach net_name {VDD VSS} {
        set files [glob -nocomplain [file join $feeds_dir *_$net_name.txt]]
        if {![llength $files]} {
            error "no feed files in $feeds_dir, run tests/power/ir_feeds.tcl on the top first"
        }
        set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
        set die [$db_block getDieArea]
        foreach feed_file [lsort $files] {
            set handle [open $feed_file]
            set feeds [lsort [split [string trim [read $handle]] "\n"]]
            close $handle
            set instance [string range [file tail $feed_file] 0 end-[string length _$net_name.txt]]
            set sharing {}
            if {[dict exists $patterns $net_name $feeds]} {
                set sharing [dict get $patterns $net_name $feeds]
            }
            dict set patterns $net_name $feeds [concat $sharing [list $instance]]
        }
        set index 0
        dict for {feeds instances} [dict get $patterns $net_name] {
            set vsrc [file join $work_dir ${block}_${net_name}_${mode}_$index.vsrc]
            set handle [open $vsrc w]
            foreach feed $feeds {
                lassign [split $feed ,] x y size
                puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {$x + double([$die xMin]) / $dbu}] \
                    [expr {$y + double([$die yMin]) / $dbu}] $size $voltage]
            }
            close $handle
            lappend runs [list $net_name "[llength $feeds] TopVia2 feeds of [join $instances {, }]" $vsrc]
            incr index
        }
    }
}

if {$mode eq "workload"} {

    # match the file's names to the design's pins and ports
    set found 0
    set applied {}
    set applied_ports {}
    set output_ports 0
    set design_pins 0
    set annotated_pins 0
    foreach pin [get_pins -hierarchical *] {
        set counted [expr {[$pin net] ne "NULL" && [[$pin instance] liberty_cell] ne "NULL"}]
        incr design_pins $counted
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![dict exists $activity $name]} continue
        lappend applied $pin {*}[dict get $activity $name]
        incr found
        incr annotated_pins $counted
    }
    foreach port [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {![dict exists $activity $name]} continue
        incr found
        if {[get_property $port direction] eq "input"} {
            lappend applied_ports $port {*}[dict get $activity $name]
        } else {
            incr output_ports
        }
    }

    # the file must be of this design and cover it, as the sign-off counts the pins of cells on a net
    set entries [dict size $activity]
    set found_percent [expr {100.0 * $found / $entries}]
    set annotated_percent [expr {$design_pins ? 100.0 * $annotated_pins / $design_pins : 0.0}]
    set counts [format "%d of the %d pins and ports of %s found in the design (%.1f%%), %d of the design's %d pins annotated (%.1f%%)" \
        $found $entries $activity_file $found_percent $annotated_pins $design_pins $annotated_percent]
    puts "activity: $counts"
    if {$found_percent < 95.0 || $annotated_percent < 95.0} {
        error "$counts, fewer than 95%"
    }

    # apply the workload's activity, converted from transitions per second to the session's time unit.
    # No constraints are read, since OpenSTA gives the pins of a clock network their clock's activity
    # over any set on them. The sign-off's power run has no clocks either.
    set time_unit [sta::time_ui_sta 1.0]
    foreach {pin density duty} $applied {
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
    }
    foreach {port density duty} $applied_ports {
        set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
    }

    # every pin set must hold the file's density in transitions per second, or the units are wrong.
    # Some pins keep another density in this session, such as those on nets that the memories'
    # outputs drive; they are counted and reported, and up to 5% may stand, as the sign-off's
    # workload itself need cover only 95% of the pins.
    set mismatched 0
    set mismatched_density 0.0
    foreach {pin density duty} $applied {
        lassign [get_property $pin activity] held_density held_duty origin
        if {abs($held_density - $density) > 1e-3 * $density + 1e-3 || ($origin ne "user" && $density > 0)} {
            incr mismatched
            set mismatched_density [expr {max($mismatched_density, $density)}]
            puts "pin [get_full_name $pin] holds $held_density $held_duty $origin, the file gives $density $duty"
        }
    }
    set held [format "%d of the %d pins set hold another density than the file's, the highest of those in the file %.4g per second" \
        $mismatched [expr {[llength $applied] / 3}] $mismatched_density]
    puts "activity: $held"
    if {$mismatched > 0.05 * [llength $applied] / 3} {
        error "$held, more than 5%"
    }
    lappend notes "the workload's, $counts" $held \
        "the workload's applied with no clocks defined, $output_ports output ports of the file left to their drivers"
} else {

    # the default activity under the constraints. OpenSTA fixes the default input activity at the
    # first power query of a session from the clocks defined then, so this pass must not share its
    # session with the workload's, which has no clocks: there the inputs took 0.1 per ns.
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# power at the typical corner on the extracted parasitics
with_output_to_variable power_text {report_power}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
    error "no total in report_power"
}
set power [dict create internal $internal switching $switching leakage $leakage total $total]

# the default input activity that the power was found with, read back from an input port
if {$mode eq "default"} {
    set input_activity {}
    foreach port [all_inputs] {
        set port_activity [get_property [sta::get_port_pin $port] activity]
        if {[lindex $port_activity 2] eq "input"} {
            set input_activity $port_activity
            break
        }
    }
    if {![llength $input_activity]} {
        error "no input port of $block holds the default input activity"
    }
    set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
    lappend notes [format "the default is OpenSTA's under the constraints, inputs toggling at %.4g per second with duty %.2f (0.1 per period of the fastest clock, %.3f ns), propagated through the logic" \
        [lindex $input_activity 0] [lindex $input_activity 1] $period]
}

# static drop of each rail and feed pattern
set fill_instances [dict create]
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] in $tech_fill_cells} {
        dict set fill_instances [$inst getName] 1
    }
}
foreach name $partitions {
    set_pdnsim_inst_power -inst $name -power $part_power -corner typ
}
set results {}
foreach run $runs {
    lassign $run net_name source vsrc
    set volts_file [file join $work_dir ${block}_${net_name}_$mode.volts]
    set options [list -net $net_name -corner typ -voltage_file $volts_file]
    if {$vsrc ne ""} {
        lappend options -vsrc $vsrc
    }
    utl::redirectStringBegin
    set failed [catch {analyze_power_grid {*}$options} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {$failed} {
        error "analyze_power_grid $options: $message"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $text -> grid_power]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> drop]} {
        error "analyze_power_grid printed no IR report for $net_name"
    }
    set percent [expr {100.0 * $drop / $supply}]

    # the grid must draw the power that report_power gives, and the partitions' own once: an instance
    # off its supply net draws nothing, and a partition model with power of its own would count twice
    set expected [expr {$total + [llength $partitions] * $part_power}]
    if {abs($grid_power - $expected) > 0.01 * $expected} {
        error [format "analyze_power_grid draws %.4e W on %s where report_power and the partitions give %.4e W, %s activity" \
            $grid_power $net_name $expected $mode]
    }

    # the worst pin of a cell that draws current, for the report
    set handle [open $volts_file]
    gets $handle
    set worst_pin ""
    set worst_drop -1.0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        if {[dict exists $fill_instances $inst]} continue
        set pin_drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$pin_drop > $worst_drop} {
            set worst_drop $pin_drop
            set worst_pin "$inst/$term at ($x, $y)"
        }
    }
    close $handle
    lappend results [list $net_name $source $grid_power $drop $percent $worst_pin]
}

set handle [open $result_file w]
puts -nonewline $handle [dict create supply $supply power $power rails $results notes $notes partitions $partitions]
close $handle
puts "ir-pass $block $mode: [format %.4e $total] W"
