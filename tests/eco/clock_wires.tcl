source flow/lib/common.tcl
set started [clock milliseconds]

set stage $::env(ECO_CLOCK_STAGE)
set measurement $::env(ECO_CLOCK_OUT)
set stem [file rootname $measurement]
file mkdir [file dirname $measurement]
file delete $measurement
set database [stage_db $stage]
if {![file isfile $database]} {
    error "no database $database"
}
set checksum [lindex [exec md5sum $database] 0]

load_stage $stage {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# every net of each clock's network, as the timer traces it from the clock's source
set clock_nets [dict create]
foreach clock [all_clocks] {
    set nets [sta::find_clk_nets $clock]
    if {![llength $nets]} {
        error "clock [get_name $clock] reaches no net in $database"
    }
    foreach net $nets {
        dict lappend clock_nets $net [get_name $clock]
    }
}

# the shapes of a routed wire as a sorted list: each segment with its layer, end points and their
# extensions and its rule's width, each via with its position, each patch with its rectangle. A net
# written again with the same geometry in another order compares equal.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    set decoder $::decoder
    set patches [wire_patches $wire]
    $decoder begin $wire
    set shapes {}
    set points [dict create]
    set previous {}
    set rule {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            set kind segment
            set previous {}
            set rule {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set kind [expr {$opcode == $::odb::dbWireDecoder_VWIRE ? "virtual" : "segment"}]
            set previous {}
            if {[dict exists $points [$decoder getJunctionValue]]} {
                set previous [dict get $points [$decoder getJunctionValue]]
            }
            set rule {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint_ext]
            } else {
                set point [concat [$decoder getPoint] -]
            }
            dict set points [$decoder getJunctionId] $point
            if {[llength $previous] && $point ne $previous} {
                lappend shapes [list $kind [[$decoder getLayer] getName] {*}[lsort [list $previous $point]] $rule]
            }
            set previous $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend shapes [list via [[$decoder getVia] getName] {*}[lrange $previous 0 1]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend shapes [list via [[$decoder getTechVia] getName] {*}[lrange $previous 0 1]]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patches [lassign $patches offsets]
            if {![llength $offsets]} {
                error "[[$wire getNet] getName]: a patch of the wire was not found in its data"
            }
            lassign $offsets x1 y1 x2 y2
            lassign $previous x y
            lappend shapes [list patch [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}]]
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set rule [[$decoder getRule] getWidth]
        } elseif {$opcode ni [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} {
            error "[[$wire getNet] getName]: unknown wire opcode $opcode"
        }
    }
    if {[llength $patches]} {
        error "[[$wire getNet] getName]: [llength $patches] patches of the wire data were not decoded"
    }
    return [lsort $shapes]
}

# the decoder gives a patch's rectangle only through arguments that Tcl cannot pass, so the offsets
# are read from the wire's data, where a patch is opcode 14 with three operands (opcode 11) after it
proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        set offsets {}
        for {set operand 0} {$operand < 4} {incr operand} {
            if {$operand && ($index + $operand >= $length || ([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11)} {
                error "[[$wire getNet] getName]: unexpected wire data after a patch at $index"
            }
            lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        lappend patches $offsets
        incr index 3
    }
    return $patches
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list special_via [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines [list [list database $database $checksum] [list clocks [lmap clock [all_clocks] {get_name $clock}]]]
set routed 0
dict for {net clocks} $clock_nets {
    set wire [$net getWire]
    set shapes [special_shapes $net]
    set length 0.0
    if {$wire ne "NULL"} {
        set shapes [concat [wire_shapes $wire] $shapes]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "segment"} {
                lassign $shape kind layer first second
                set length [expr {$length + (abs([lindex $second 0] - [lindex $first 0]) +
                    abs([lindex $second 1] - [lindex $first 1])) / double($dbu)}]
            }
        }
        incr routed
    }
    lappend lines [list net [$net getName] [lsort -unique $clocks] [format %.3f $length] $shapes]
}

# loads of the clock nets, and the timing nets of the routed ones, from the timing graph
set loads {}
set routed_nets [dict create]
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
    set pin [[$vertices next] pin]
    if {[$pin net] eq "NULL"} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {![dict exists $clock_nets $net]} continue
    if {[$net getWire] ne "NULL"} {
        dict set routed_nets $net [$pin net]
    }
    if {[$pin is_load]} {
        lappend loads $pin
        lappend lines [list load [$net getName] [get_full_name $pin]]
    }
}
$vertices finish
if {![llength $loads]} {
    error "the clock nets of $database have no loads"
}

# openrcx as flow/lib/extract.tcl runs it, with each corner's factor applied against nominal:
# adjust_rc scales the extracted values and does not compound
set rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $stem.spef
foreach corner {slow fast} {
    set factor [dict get $corner_capacitance_scale $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
}

# each corner's total capacitance must stand to nominal as its factor
proc spef_capacitance {path} {
    set handle [open $path]
    set total 0.0
    set nets 0
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
            incr nets
        }
    }
    close $handle
    return [list $nets $total]
}
lassign [spef_capacitance $stem.spef] nominal_nets nominal
if {!$nominal_nets || $nominal <= 0.0} {
    error "the extraction of $database wrote no net to $stem.spef"
}
foreach corner {slow fast} {
    lassign [spef_capacitance ${stem}_$corner.spef] nets total
    set ratio [expr {$total / $nominal}]
    set factor [dict get $corner_capacitance_scale $corner]
    if {$nets != $nominal_nets || abs($ratio - $factor) > 0.002} {
        error [format "the %s extraction holds %d nets at %.4f of nominal, expected %d nets at %.2f" \
            $corner $nets $ratio $nominal_nets $factor]
    }
    lappend lines [list extraction $corner $nets [format %.4f $ratio]]
    read_spef -corner $corner ${stem}_$corner.spef
}

# every routed clock net must carry its extracted wire at both corners, and the clock nets' wire
# capacitance must stand between the corners as their factors do. A SPEF read with -name is kept
# apart from the corner's timing, so each is read without one.
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set unannotated {}
    set clock_wire($corner) 0.0
    dict for {net timing_net} $routed_nets {
        set capacitance [$timing_net wire_capacitance $scene max]
        if {$capacitance <= 0.0} {
            lappend unannotated [$net getName]
        }
        set clock_wire($corner) [expr {$clock_wire($corner) + $capacitance}]
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] routed clock nets have no $corner wire capacitance: [lrange $unannotated 0 9]"
    }
}
set expected [expr {[dict get $corner_capacitance_scale slow] / [dict get $corner_capacitance_scale fast]}]
if {abs($clock_wire(slow) / $clock_wire(fast) / $expected - 1.0) > 0.002} {
    error [format "the clock nets' wire capacitance is %.4g F slow and %.4g F fast, not in the ratio %.4f" \
        $clock_wire(slow) $clock_wire(fast) $expected]
}

# propagated rise arrival of each clock at each load, early and late, less the clock edge's time
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set missing {}
foreach pin $loads {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
            set key [list $clock $corner $side]
            if {[dict exists $found $key]} {
                set time [expr {$side eq "min" ? min($time, [dict get $found $key]) : max($time, [dict get $found $key])}]
            }
            dict set found $key $time
        }
        $paths finish
    }
    set clocks [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
    if {![llength $clocks]} {
        lappend missing [get_full_name $pin]
    }
    foreach clock $clocks {
        set times {}
        foreach corner {slow fast} {
            foreach side {min max} {
                if {![dict exists $found [list $clock $corner $side]]} {
                    lappend missing "[get_full_name $pin] ($clock $corner $side)"
                    continue
                }
                lappend times [format %.6f [dict get $found [list $clock $corner $side]]]
            }
        }
        lappend lines [list arrival [get_full_name $pin] $clock {*}$times]
    }
}
if {[llength $missing]} {
    error "[llength $missing] clock net loads have no propagated rise arrival: [lrange $missing 0 9]"
}

lappend lines [list time [expr {([clock milliseconds] - $started) / 1000.0}]]
set handle [open $measurement.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $measurement.new $measurement
puts "[dict size $clock_nets] clock nets ($routed routed), [llength $loads] loads in $database"
