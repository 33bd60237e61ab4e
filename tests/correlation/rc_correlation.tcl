source flow/lib/common.tcl
source tests/correlation/annotation.tcl
source tests/common/stage_origin.tcl

set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "10_detail_route"}]
set work_dir $::env(CORRELATION_DIR)
file mkdir $work_dir
# the nominal extraction for capacitance, and the slow corner's for the slow corner's timing
set spef_file [file join $build_dir $routed_stage.spef]
set slow_spef_file [file join $build_dir ${routed_stage}_slow.spef]
if {![file exists [stage_db $routed_stage]]} {
    error "no database [stage_db $routed_stage]"
}
foreach extraction [list $spef_file $slow_spef_file] {
    if {![file exists $extraction]} {
        error "no extraction $extraction, run make extract EXTRACT_STAGE=$routed_stage first"
    }
}
if {![made_from [file join $build_dir extract_$routed_stage.inputs] [stage_db $routed_stage]]} {
    error "the extraction was not made from [stage_db $routed_stage], run make extract EXTRACT_STAGE=$routed_stage again"
}

set min_net_length 50.0
set min_layer_length 10.0
set cap_tolerance 0.10
set delay_tolerance 0.05
set path_count 200

load_stage $routed_stage {slow}

# a candidate set of wire values is judged in place of the flow's own
set settings "the flow's own, as load_stage sets them"
if {[info exists ::env(RC_SETTINGS)] && $::env(RC_SETTINGS) ne ""} {
    source $::env(RC_SETTINGS)
    apply_tech_settings
    set settings $::env(RC_SETTINGS)
}

# the estimate's values per um, as placement takes them; the global-route estimate takes each
# layer's capacitance times its factor in tech_global_route_cap_factor
set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
        dict set estimate_cap [$layer getName] [expr {[est::layer_capacitance $layer $scene] * 1e9}]
        dict set estimate_res [$layer getName] [expr {[est::layer_resistance $layer $scene] * 1e-6}]
    } elseif {[$layer getType] eq "CUT"} {
        dict set estimate_via [$layer getName] [est::layer_resistance $layer $scene]
    }
}

# routed length of each net on each layer, along the wire's centre line
set decoder [odb::dbWireDecoder]
proc wire_lengths {wire} {
    set decoder $::decoder
    $decoder begin $wire
    set lengths [dict create]
    set previous {}
    set virtual 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
            set virtual 0
        } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
            set previous {}
            set virtual 1
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] && !$virtual} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths $layer $step
            }
            set previous $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set nets {}
set wire_length [dict create]
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set lengths [wire_lengths [$net getWire]]
    set total 0.0
    dict for {layer length} $lengths {
        dict set lengths $layer [expr {double($length) / $dbu}]
        set total [expr {$total + double($length) / $dbu}]
    }
    if {$total > $min_net_length} {
        lappend nets $net
        dict set wire_length [$net getName] $lengths
    }
}
if {![llength $nets]} {
    error "no routed net longer than $min_net_length um in [stage_db $routed_stage]"
}

# openrcx with the rules and corner of flow/lib/extract.tcl, but with every wire segment and via kept
# as a resistor of its own, so that each resistor lies on one layer. The capacitance totals must
# equal the nominal SPEF's.
set rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -no_merge_via_res -max_res 0

proc accumulate {dict_name key value} {
    upvar $dict_name values
    if {[dict exists $values $key]} {
        set value [expr {[dict get $values $key] + $value}]
    }
    dict set values $key $value
}

# capacitance and resistance of each net by layer, through the wire shape of each resistor. Openrcx
# gives each resistor the ground and coupling capacitance of its segment.
set extracted [dict create]
foreach net $nets {
    set wire [$net getWire]
    set caps [dict create]
    set resistances [dict create]
    set vias [dict create]
    foreach rseg [$net getRSegs] {
        set layer other
        if {[$rseg getShapeId] > 0} {
            set shape [$wire getShape [$rseg getShapeId]]
            if {[$shape isVia]} {
                set layer via
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        set cut_layer [[$box getTechLayer] getName]
                    }
                }
                dict lappend vias $cut_layer [$rseg getResistance 0]
            } else {
                set layer [[$shape getTechLayer] getName]
                accumulate resistances $layer [$rseg getResistance 0]
            }
        }
        accumulate caps $layer [$rseg getCapacitance 0 1.0]
    }
    dict set extracted [$net getName] [dict create caps $caps resistances $resistances vias $vias]
}

# each net's total in a SPEF, through its name map; names are compared without their escapes, which
# the SPEF writer adds to more characters than the database holds
proc spef_totals {spef_file} {
    set handle [open $spef_file]
    set name_map [dict create]
    set totals [dict create]
    set section ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
            if {[dict exists $name_map $name]} {
                set name [dict get $name_map $name]
            }
            dict set totals [string map {\\ ""} $name] $total
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            set cap_scale [expr {$scale * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
        } elseif {[regexp {^\*([A-Z_]+)} $line -> keyword]} {
            set section $keyword
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set name_map $index $name
        }
    }
    close $handle
    if {![info exists cap_scale] || ![dict size $totals]} {
        error "no capacitance unit or no net in $spef_file"
    }
    return [dict map {name total} $totals {expr {$total * $cap_scale}}]
}

proc spef_total {totals net} {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $totals $name]} {
        error "net [$net getName] is not in the extraction"
    }
    return [dict get $totals $name]
}

# the slow corner's extraction is the nominal one scaled, and the factor is read from the two SPEFs
set nominal_totals [spef_totals $spef_file]
set slow_totals [spef_totals $slow_spef_file]
set factors {}
foreach net $nets {
    lappend factors [expr {[spef_total $slow_totals $net] / [spef_total $nominal_totals $net]}]
}
set factors [lsort -real $factors]
set slow_factor [lindex $factors [expr {[llength $factors] / 2}]]
if {[lindex $factors 0] < 0.99 * $slow_factor || [lindex $factors end] > 1.01 * $slow_factor} {
    error "$slow_spef_file is not $spef_file scaled by one factor ([lindex $factors 0] to [lindex $factors end])"
}

# estimate against extraction, net by net and layer by layer
set net_ratios {}
set net_lines {}
set layer_ratios [dict create]
set layer_spans [dict create]
set layer_cap [dict create]
set layer_length [dict create]
set layer_res [dict create]
set via_res [dict create]
set other_cap 0.0
set all_cap 0.0
set mismatched {}
set handle [open [file join $work_dir rc_nets.txt] w]
puts $handle "net layer routed_um estimate_fF extracted_fF"
foreach net $nets {
    set name [$net getName]
    set lengths [dict get $wire_length $name]
    set record [dict get $extracted $name]
    set caps [dict get $record caps]
    set total 0.0
    dict for {layer cap} $caps {
        set total [expr {$total + $cap}]
    }
    set nominal_cap [spef_total $nominal_totals $net]
    if {abs($total - $nominal_cap) > 0.01 * $nominal_cap + 0.001} {
        lappend mismatched $name
    }
    set slow_cap [spef_total $slow_totals $net]

    set estimate 0.0
    dict for {layer length} $lengths {
        set layer_estimate [expr {[dict get $estimate_cap $layer] * $length}]
        set estimate [expr {$estimate + $layer_estimate}]
        set cap [expr {[dict exists $caps $layer] ? [dict get $caps $layer] : 0.0}]
        accumulate layer_cap $layer $cap
        accumulate layer_length $layer $length
        if {[dict exists $record resistances $layer]} {
            accumulate layer_res $layer [dict get $record resistances $layer]
        }
        puts $handle [format "%s %s %.3f %.4f %.4f" $name $layer $length $layer_estimate [expr {$cap * $slow_factor}]]
        if {$length >= $min_layer_length && $cap > 0} {
            dict lappend layer_ratios $layer [expr {$layer_estimate / ($cap * $slow_factor)}]
            dict lappend layer_spans $layer [expr {$length / $cap}]
        }
    }
    dict for {cut_layer values} [dict get $record vias] {
        foreach value $values {
            dict lappend via_res $cut_layer $value
        }
    }
    foreach layer {via other} {
        if {[dict exists $caps $layer]} {
            set other_cap [expr {$other_cap + [dict get $caps $layer]}]
        }
    }
    set all_cap [expr {$all_cap + $nominal_cap}]
    lappend net_ratios [expr {$estimate / $slow_cap}]
    set routed 0.0
    dict for {layer length} $lengths {
        set routed [expr {$routed + $length}]
    }
    set via_count 0
    dict for {cut_layer values} [dict get $record vias] {
        incr via_count [llength $values]
    }
    lappend net_lines [list [expr {$estimate / $slow_cap}] $routed $estimate $slow_cap $name $via_count \
        [llength [$net getITerms]]]
}
close $handle
set handle [open [file join $work_dir rc_net_ratios.txt] w]
puts $handle "ratio routed_um estimate_fF extracted_fF net vias pins"
foreach line [lsort -real -index 0 $net_lines] {
    puts $handle [format "%.4f %.3f %.4f %.4f %s %d %d" {*}$line]
}
close $handle
if {[llength $mismatched]} {
    error "the in-session extraction differs from $spef_file by over 1% on [llength $mismatched] nets, such as [lrange $mismatched 0 2]"
}

proc statistics {values tolerance} {
    set count [llength $values]
    set sum 0.0
    set within 0
    foreach value $values {
        set sum [expr {$sum + $value}]
        if {abs($value - 1.0) <= $tolerance} {
            incr within
        }
    }
    set mean [expr {$sum / $count}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    set spread [expr {$count > 1 ? sqrt($square / ($count - 1)) : 0.0}]
    return [list $count $mean $spread [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {100.0 * $within / $count}]]
}

# the worst setup paths on the global-route estimate, then the same start and end on the extraction;
# the delay compared is the data path's, from the startpoint to the endpoint
proc data_delay {path_end} {
    set points [get_property $path_end points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the estimate on global routes as the flow's global-route stage makes it, with the estimator's own
# record of each wire that it lays: the routes from gcell centre to gcell centre, and a wire from
# each pin to its gcell's centre on the layer above the pin (a line with via_res)
set_debug_level EST est_rc 1
with_output_to_variable estimator_record {estimate_global_route_parasitics}
set_debug_level EST est_rc 0
set compared_names [dict create]
foreach net $nets {
    dict set compared_names [$net getName] 1
}
set global_route_length [dict create]
set global_pin_length [dict create]
set global_net_length [dict create]
set record_net ""
foreach line [split $estimator_record "\n"] {
    if {[regexp {^\[DEBUG EST-est_rc\] net (.*)$} $line -> record_net]} {
        if {![dict exists $compared_names $record_net]} {
            set record_net ""
        }
        continue
    }
    if {$record_net eq "" || [string first " -> to grid " $line] >= 0} continue
    if {[regexp { ([0-9.]+)u layer=([0-9]+) r=} $line -> length level]} {
        set layer [[$tech findRoutingLayer $level] getName]
        if {[string first " via_res=" $line] >= 0} {
            accumulate global_pin_length $layer $length
        } else {
            accumulate global_route_length $layer $length
        }
        dict set global_net_length $record_net $layer \
            [expr {([dict exists $global_net_length $record_net $layer] ? [dict get $global_net_length $record_net $layer] : 0.0) + $length}]
    }
}
unset estimator_record
if {![dict size $global_route_length]} {
    error "the estimator's record of the global routes is empty"
}

# the whole estimate that timing sees on the global routes, for the record, and what the plain
# per-layer values would give on the estimator's lengths
set global_ratios {}
set plain_global_ratios {}
foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    lappend global_ratios [expr {[$sta_net wire_capacitance $scene max] * 1e15 / [spef_total $slow_totals $net]}]
    set plain 0.0
    if {[dict exists $global_net_length [$net getName]]} {
        dict for {layer length} [dict get $global_net_length [$net getName]] {
            set plain [expr {$plain + [dict get $estimate_cap $layer] * $length}]
        }
    }
    lappend plain_global_ratios [expr {$plain / [spef_total $slow_totals $net]}]
}

set estimated_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend estimated_paths [list [get_property $path_end slack] [get_property $path_end startpoint] \
        [get_property $path_end endpoint] [data_delay $path_end]]
}
set estimated_paths [lrange [lsort -real -index 0 $estimated_paths] 0 [expr {$path_count - 1}]]
if {[llength $estimated_paths] < $path_count} {
    error "only [llength $estimated_paths] setup paths on the estimate"
}

proc extracted_paths {spef_file estimated_paths} {
    read_spef $spef_file
    lassign [unannotated_loaded_drivers] unannotated loaded
    if {[llength $loaded]} {
        error "[llength $loaded] drivers with loads have no parasitics in $spef_file, such as [lrange $loaded 0 2]"
    }
    set lines {}
    foreach path $estimated_paths {
        lassign $path slack start end estimate
        set found [find_timing_paths -path_delay max -from $start -to $end -group_path_count 1]
        if {![llength $found]} {
            error "no extracted path from [get_full_name $start] to [get_full_name $end] on $spef_file"
        }
        set path_end [lindex $found 0]
        set delay [data_delay $path_end]
        lappend lines [list [expr {$estimate / $delay}] $estimate $delay $slack [get_property $path_end slack] \
            [get_full_name $start] [get_full_name $end]]
    }
    return $lines
}

set path_lines [extracted_paths $slow_spef_file $estimated_paths]
set path_ratios {}
set handle [open [file join $work_dir rc_paths.txt] w]
puts $handle "ratio estimate_ns routed_ns estimate_slack routed_slack startpoint endpoint"
foreach line $path_lines {
    lappend path_ratios [lindex $line 0]
    puts $handle [join $line " "]
}
close $handle

set report [report_file [expr {[info exists ::env(RC_REPORT)] ? $::env(RC_REPORT) : "rc_correlation.txt"}]]
set out [open $report w]
proc say {text} {
    puts $::out $text
    puts $text
}
set failed 0

say "rc correlation of $block: [stage_db $routed_stage] against openrcx with the kit's rules"
say "estimate: set_layer_rc values at the slow corner, $settings"
say [format "global-route estimate: the same values times each layer's global-route factor (%s), as the flow's global-route stage takes them" \
    [expr {[info exists ::tech_global_route_cap_factor] && [llength $::tech_global_route_cap_factor] ? $::tech_global_route_cap_factor : "none held"}]]
say [format "extraction: %s at the slow corner, which is %s (nominal) times %.3f on every net" \
    $slow_spef_file $spef_file $slow_factor]
say [format "compared: %d signal and clock nets over %.0f um of routed wire; on each layer, each net's part of at least %.0f um" \
    [llength $nets] $min_net_length $min_layer_length]
say "a part's estimate is the layer's capacitance per um times the net's routed length on the layer, and its"
say "extraction the ground and coupling capacitance that openrcx gives the net's segments on that layer"
say [format "vias and pins hold %.2f%% of the extracted capacitance, for which the estimate has no term" \
    [expr {100 * $other_cap / $all_cap}]]
say "the extraction in this session, segment by segment, gives every compared net the nominal SPEF's total within 1%"
say [format "judged: each compared net's estimate within %.0f%% of its extraction; the layers' mean ratios and" \
    [expr {100 * $cap_tolerance}]]
say "shares of parts within that tolerance are reported, not judged"
say ""
say "the derived capacitance per um is nominal, as flow/tech/sg13g2_correlated.tcl holds it, and sets the mean"
say "ratio on its layer to one; the length-weighted value beside it is the layer's nominal extracted capacitance"
say "over its routed length, and the last column the estimate over that value at the slow corner"
say ""
say [format "%-9s %9s %9s %9s %10s %10s %6s %7s %7s %6s %6s %7s %7s" layer "est fF/um" "derived" "weighted" \
    "est ohm/um" "rcx ohm/um" parts mean spread min max "in 10%" weighted]
set derived_cap [dict create]
set derived_res [dict create]
set verdicts {}
foreach layer $layers {
    if {![dict exists $layer_length $layer] || [dict get $layer_length $layer] <= 0} {
        say [format "%-9s %9.4f %9s %9s %10.3f %10s %6d  (no signal wire routed on the layer)" $layer \
            [dict get $estimate_cap $layer] - - [dict get $estimate_res $layer] - 0]
        continue
    }
    set length [dict get $layer_length $layer]
    set weighted [expr {[dict get $layer_cap $layer] / $length}]
    set res [expr {[dict exists $layer_res $layer] ? [dict get $layer_res $layer] / $length : 0.0}]
    dict set derived_res $layer $res
    if {![dict exists $layer_ratios $layer]} {
        dict set derived_cap $layer $weighted
        say [format "%-9s %9.4f %9.4f %9.4f %10.3f %10.3f %6d  (no part of %.0f um or more, %.0f um in all)" $layer \
            [dict get $estimate_cap $layer] $weighted $weighted [dict get $estimate_res $layer] $res 0 \
            $min_layer_length $length]
        continue
    }
    set span_sum 0.0
    foreach span [dict get $layer_spans $layer] {
        set span_sum [expr {$span_sum + $span}]
    }
    dict set derived_cap $layer [expr {[llength [dict get $layer_spans $layer]] / $span_sum}]
    lassign [statistics [dict get $layer_ratios $layer] $cap_tolerance] count mean spread low high within
    say [format "%-9s %9.4f %9.4f %9.4f %10.3f %10.3f %6d %7.3f %7.3f %6.2f %6.2f %6.1f%% %7.3f" $layer \
        [dict get $estimate_cap $layer] [dict get $derived_cap $layer] $weighted [dict get $estimate_res $layer] $res \
        $count $mean $spread $low $high $within [expr {[dict get $estimate_cap $layer] / ($weighted * $slow_factor)}]]
    lappend verdicts [format "layer %s: mean ratio %.3f, spread %.3f, %.1f%% of %d parts within %.0f%% (reported)" \
        $layer $mean $spread $within $count [expr {100 * $cap_tolerance}]]
}
say ""
foreach verdict $verdicts {
    say $verdict
}

lassign [statistics $net_ratios $cap_tolerance] count mean spread low high within
set outside [expr {$count - int(round($within * $count / 100.0))}]
set verdict [expr {$outside == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
say [format "nets: %.1f%% of %d nets within %.0f%%, %d outside, whole-net mean ratio %.3f, spread %.3f (%.2f to %.2f), judged on every net: %s" \
    $within $count [expr {100 * $cap_tolerance}] $outside $mean $spread $low $high $verdict]
say "the ten nets furthest apart (estimate and extraction at the slow corner, fF):"
say [format "  %6s %9s %9s %9s  %s" ratio "routed um" estimate extracted net]
foreach line [lrange [lsort -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 0] - 1.0) < abs([lindex $b 0] - 1.0) ? -1 : abs([lindex $a 0] - 1.0) > abs([lindex $b 0] - 1.0)}}}} $net_lines] 0 9] {
    say [format "  %6.3f %9.1f %9.3f %9.3f  %s" {*}[lrange $line 0 4]]
}

# the estimator's length on each layer against the routed length, over the compared nets; the
# factor is the routed length over the estimator's, which the global-route estimate takes on the
# layer's capacitance
say ""
say "global routes: the estimator's wire length on each layer over the compared nets (um), against the routed length"
say [format "%-9s %10s %10s %10s %9s %9s %8s %8s" layer routed "gcell route" "pin wires" route/rt all/rt derived held]
set derived_factor [dict create]
foreach layer $layers {
    set routed [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] : 0.0}]
    set route [expr {[dict exists $global_route_length $layer] ? [dict get $global_route_length $layer] : 0.0}]
    set pin [expr {[dict exists $global_pin_length $layer] ? [dict get $global_pin_length $layer] : 0.0}]
    set held [expr {[info exists ::tech_global_route_cap_factor] && [dict exists $::tech_global_route_cap_factor $layer] ? \
        [format %.3f [dict get $::tech_global_route_cap_factor $layer]] : "-"}]
    if {$routed < 100.0 || $route + $pin < 100.0} {
        if {$routed > 0 || $route + $pin > 0} {
            say [format "%-9s %10.0f %10.0f %10.0f %9s %9s %8s %8s" $layer $routed $route $pin - - - $held]
        }
        continue
    }
    dict set derived_factor $layer [expr {$routed / ($route + $pin)}]
    say [format "%-9s %10.0f %10.0f %10.0f %9.3f %9.3f %8.3f %8s" $layer $routed $route $pin [expr {$route / $routed}] \
        [expr {($route + $pin) / $routed}] [dict get $derived_factor $layer] $held]
}
lassign [statistics $plain_global_ratios $cap_tolerance] count mean spread low high within
say [format "global routes: the plain per-layer values on the estimator's lengths give whole nets %.3f of extraction, spread %.3f (%.2f to %.2f), %.1f%% within %.0f%%" \
    $mean $spread $low $high $within [expr {100 * $cap_tolerance}]]
lassign [statistics $global_ratios $cap_tolerance] count mean spread low high within
say [format "global routes: the global-route estimate's wire capacitance of whole nets over extraction %.3f, spread %.3f (%.2f to %.2f), %.1f%% within %.0f%% (reported, not judged)" \
    $mean $spread $low $high $within [expr {100 * $cap_tolerance}]]

# with -max_res 0 each via is a resistor of its own, and the median is the via's resistance
set derived_via [dict create]
foreach cut_layer [lsort [dict keys $via_res]] {
    set values [lsort -real [dict get $via_res $cut_layer]]
    dict set derived_via $cut_layer [lindex $values [expr {[llength $values] / 2}]]
    say [format "vias %s: estimate %.2f ohm, extraction %.2f ohm (median of %d vias)" $cut_layer \
        [dict get $estimate_via $cut_layer] [dict get $derived_via $cut_layer] [llength $values]]
}

lassign [statistics $path_ratios $delay_tolerance] count mean spread low high within
set verdict [expr {$within >= 100.0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
say [format "paths: %d worst setup paths of the global-route estimate against %s, data path delay mean ratio %.3f, spread %.3f (%.3f to %.3f), %.1f%% within %.0f%%, judged on every path: %s" \
    $count $slow_spef_file $mean $spread $low $high $within [expr {100 * $delay_tolerance}] $verdict]
say ""
say "the ten paths furthest apart (ns):"
say [format "  %6s %8s %8s %9s %9s  %s" ratio estimate routed "est slack" "rcx slack" "startpoint -> endpoint"]
foreach line [lrange [lsort -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 0] - 1.0) < abs([lindex $b 0] - 1.0) ? -1 : abs([lindex $a 0] - 1.0) > abs([lindex $b 0] - 1.0)}}}} $path_lines] 0 9] {
    lassign $line ratio estimate delay slack routed_slack start end
    say [format "  %6.3f %8.3f %8.3f %9.3f %9.3f  %s -> %s" $ratio $estimate $delay $slack $routed_slack $start $end]
}
say ""
# per-layer values from this extraction, in the units of flow/tech/sg13g2.tcl (kohm and pF per um).
# RC_WRITE_LAYERS narrows the layers taken from here; any other layer keeps the value that the file
# already holds, then the kit's.
if {[info exists ::env(RC_WRITE)] && $::env(RC_WRITE) ne ""} {
    source flow/tech/reference.tcl
    set floors [reference_floors [file join $::env(PDK_ROOT) ihp-sg13g2]]

    set kit [interp create]
    $kit eval [list array set ::env [array get ::env]]
    $kit eval [list source flow/tech/sg13g2.tcl]
    set kit_layer_rc [$kit eval {set tech_layer_rc}]
    set kit_via_rc [$kit eval {set tech_via_rc}]
    interp delete $kit

    # the other level's values, and this level's where they are kept. A file that does not exist
    # yet starts from this level's entry in the flow's file, so that a layer or via that the run
    # does not measure keeps the flow's value and source rather than falling back to the kit's.
    set flow_file flow/tech/sg13g2_correlated.tcl
    set held_file [expr {[file exists $::env(RC_WRITE)] ? $::env(RC_WRITE) : $flow_file}]
    set levels {}
    set held [interp create]
    $held eval [list set block $block]
    $held eval [list source $held_file]
    if {[$held eval {info exists tech_rc_levels}]} {
        set levels [$held eval {set tech_rc_levels}]
    }
    interp delete $held
    if {$held_file ne $::env(RC_WRITE)} {
        set levels [expr {[dict exists $levels $block] ? [dict create $block [dict get $levels $block]] : {}}]
    }
    set held_layer_rc {}
    set held_via_rc {}
    set held_sources {}
    set held_factors {}
    set held_factor_sources {}
    if {[dict exists $levels $block]} {
        set held_layer_rc [dict get $levels $block layers]
        set held_via_rc [dict get $levels $block vias]
        set held_sources [dict get $levels $block sources]
        if {[dict exists $levels $block global_route_cap_factor]} {
            set held_factors [dict get $levels $block global_route_cap_factor]
            set held_factor_sources [dict get $levels $block global_route_sources]
        }
    }
    proc layer_value {values name} {
        foreach {layer resistance capacitance} $values {
            if {$layer eq $name} {
                return [list $resistance $capacitance]
            }
        }
        return {}
    }

    # the word none takes nothing from the run, so that the held values are written again with
    # their floors; a word that names nothing stops the writer rather than hold every value
    set narrowed [expr {[info exists ::env(RC_WRITE_LAYERS)] && $::env(RC_WRITE_LAYERS) ne ""}]
    set write_layers [expr {$narrowed ? $::env(RC_WRITE_LAYERS) : $layers}]
    foreach word $write_layers {
        if {$word ni [concat $layers [dict keys $estimate_via] global_route none]} {
            error "RC_WRITE_LAYERS names $word, which is no layer, no via, global_route or none"
        }
    }
    set checksum [lindex [exec md5sum [stage_db $routed_stage]] 0]
    set here "[stage_db $routed_stage] (md5 $checksum) and its openrcx extraction $spef_file"
    set layer_rc {}
    set sources {}
    foreach layer $layers {
        set held_value [layer_value $held_layer_rc $layer]
        set kit_value [layer_value $kit_layer_rc $layer]
        if {$layer in $write_layers && [dict exists $layer_length $layer] && [dict get $layer_length $layer] >= 100.0} {
            set value [list [format %.5e [expr {[dict get $derived_res $layer] / 1000}]] \
                [format %.5e [expr {[dict get $derived_cap $layer] / 1000}]]]
            dict set sources $layer $here
        } elseif {[llength $held_value] && [dict exists $held_sources $layer]} {
            set value $held_value
            dict set sources $layer [dict get $held_sources $layer]
        } elseif {[llength $kit_value]} {
            set value $kit_value
            dict set sources $layer "the kit's value"
        } else {
            error "flow/tech/sg13g2.tcl has no value for layer $layer"
        }

        # a layer whose wires run wider than the minimum extracts below the rules' resistance at
        # minimum width, and the kit's Metal1 capacitance was 1e-10, so a value below the floor of
        # flow/tech/reference.tcl is raised to it and its source says from what
        lassign $value resistance capacitance
        lassign [dict get $floors layers $layer] floor_resistance floor_capacitance
        lassign [reference_raise $resistance $floor_resistance %.5e] value_resistance raised_resistance
        lassign [reference_raise $capacitance $floor_capacitance %.5e] value_capacitance raised_capacitance
        if {$raised_resistance} {
            dict append sources $layer ", resistance $resistance raised to the floor of the kit's openrcx rules at minimum width"
        }
        if {$raised_capacitance} {
            dict append sources $layer ", capacitance $capacitance raised to the floor of the technology LEF at minimum width"
        }
        say "write: $layer from [dict get $sources $layer]"
        lappend layer_rc $layer $value_resistance $value_capacitance
    }
    set via_rc {}
    foreach {via resistance} $kit_via_rc {
        if {[dict exists $via_res $via] && [llength [dict get $via_res $via]] >= 20 && (!$narrowed || $via in $write_layers)} {
            set resistance [format %.4e [expr {[dict get $derived_via $via] / 1000}]]
            dict set sources $via $here
        } elseif {[dict exists $held_via_rc $via] && [dict exists $held_sources $via]} {
            set resistance [dict get $held_via_rc $via]
            dict set sources $via [dict get $held_sources $via]
        } else {
            dict set sources $via "the kit's value"
        }
        if {![dict exists $floors vias $via]} {
            error "the technology LEF gives no resistance for via $via"
        }
        lassign [reference_raise $resistance [dict get $floors vias $via] %.4e] value raised
        if {$raised} {
            dict append sources $via ", $resistance raised to the floor of the technology LEF's via resistance"
        }
        say "write: $via from [dict get $sources $via]"
        lappend via_rc $via $value
    }

    # the global-route capacitance factor of each layer, the routed length over the estimator's on
    # the global routes; RC_WRITE_LAYERS takes a layer's factor with the layer, or every layer's
    # with the word global_route
    set factors {}
    set factor_sources {}
    set global_here "the routed length over the global-route estimator's length on the layer in [stage_db $routed_stage] (md5 $checksum)"
    foreach layer $layers {
        if {(!$narrowed || $layer in $write_layers || "global_route" in $write_layers) && [dict exists $derived_factor $layer]} {
            dict set factors $layer [format %.4f [dict get $derived_factor $layer]]
            dict set factor_sources $layer $global_here
        } elseif {[dict exists $held_factors $layer] && [dict exists $held_factor_sources $layer]} {
            dict set factors $layer [dict get $held_factors $layer]
            dict set factor_sources $layer [dict get $held_factor_sources $layer]
        } else {
            continue
        }
        say "write: global-route factor of $layer [dict get $factors $layer] from [dict get $factor_sources $layer]"
    }

    dict set levels $block [dict create layers $layer_rc vias $via_rc sources $sources \
        global_route_cap_factor $factors global_route_sources $factor_sources]
    set handle [open $::env(RC_WRITE) w]
    set command "make rc-correlate-write"
    if {$::env(RC_WRITE) ne $flow_file} {
        append command " CORRELATED_TECH=$::env(RC_WRITE)"
    }
    puts $handle "# generated by tests/correlation/rc_correlation.tcl ($command) for each level from its"
    puts $handle "# routed database and openrcx extraction, a layer or via at a time as its sources name them"
    puts $handle ""
    puts $handle "set tech_rc_levels {}"
    foreach level [lsort [dict keys $levels]] {
        foreach key {layers vias sources global_route_cap_factor global_route_sources} {
            if {[dict exists $levels $level $key]} {
                puts $handle [list dict set tech_rc_levels $level $key [dict get $levels $level $key]]
            }
        }
    }
    puts $handle ""
    puts $handle "# placement and global-route estimate of the level in hand"
    puts $handle "if {\[dict exists \$tech_rc_levels \$block\]} {"
    puts $handle "    set tech_layer_rc \[dict get \$tech_rc_levels \$block layers\]"
    puts $handle "    set tech_via_rc \[dict get \$tech_rc_levels \$block vias\]"
    puts $handle "}"
    puts $handle ""
    puts $handle "# the global-route estimate's capacitance factor on each layer, set_layer_estimate in flow/lib/common.tcl"
    puts $handle "set tech_global_route_cap_factor {}"
    puts $handle "if {\[dict exists \$tech_rc_levels \$block global_route_cap_factor\]} {"
    puts $handle "    set tech_global_route_cap_factor \[dict get \$tech_rc_levels \$block global_route_cap_factor\]"
    puts $handle "}"
    close $handle
    say "rc-correlation: wrote $::env(RC_WRITE)"
}

if {$failed} {
    say "rc-correlation $block: FAIL"
    close $out
    exit 1
}
say "rc-correlation $block: PASS"
close $out
