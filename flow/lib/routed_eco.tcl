source flow/lib/common.tcl

load_stage 12_fill {slow fast}
set ::clock_tree_built 1
read_constraints
source flow/$block/routed_eco.tcl

proc count_diodes {diode} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $diode} {
            incr count
        }
    }
    return $count
}

# the top's extraction must come from this database
source tests/common/stage_origin.tcl
set top_spef [file join $build_dir 12_fill_slow.spef]
if {![made_from [file join $build_dir extract_12_fill.inputs] [stage_db 12_fill]]} {
    error "routed ECO: $top_spef was not extracted from [stage_db 12_fill]"
}

# the buffers to size are found on flat timing of this database, with each partition's final
# netlist and parasitics, in an OpenSTA session of its own (flow/lib/routed_eco_query.tcl)
set netlist [file join $build_dir 12_fill.v]
write_verilog -remove_cells $tech_fill_cells $netlist
set edits_path [file join $build_dir routed_eco_edits.txt]
file delete $edits_path
set hardened [lindex $block_hardened 0]
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) slow
set ::env(FLAT_TOP_NETLIST) $netlist
set ::env(FLAT_TOP_SPEF) $top_spef
set ::env(FLAT_PART_NETLIST) [file join [hardened_dir $hardened] final.v]
set ::env(FLAT_PART_SPEF) [file join [hardened_dir $hardened] final_slow.spef]
set ::env(ROUTED_ECO_MARGIN) $routed_eco_setup_margin
set ::env(ROUTED_ECO_EDITS) $edits_path
set ::env(ROUTED_ECO_REPORT) [report_file routed_eco_query.txt]
if {[catch {exec sta -no_init -no_splash -threads 1 -exit flow/lib/routed_eco_query.tcl >@ stdout 2>@ stderr} message]} {
    error "routed ECO: the flat timing query failed, see [report_file routed_eco_query.txt]: $message"
}

# the query's edits, each with the master that the cell has here
set db_block [ord::get_db_block]
set edits {}
set handle [open $edits_path]
set edit_lines [split [string trim [read $handle]] \n]
close $handle
if {![regexp {^before (\S+) (\d+)$} [lindex $edit_lines 0] -> setup_before within_before] ||
    ![regexp {^after (\S+) (\d+)$} [lindex $edit_lines end-1] -> setup_after within_after] ||
    ![regexp {^end (\d+)$} [lindex $edit_lines end] -> edit_count]} {
    error "routed ECO: unparsed edit list $edits_path"
}
foreach text [lrange $edit_lines 1 end-2] {
    if {![regexp {^size (\S+) (\S+) (\S+)$} $text -> name present wanted]} {
        error "routed ECO: unparsed line of $edits_path: $text"
    }
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        error "routed ECO: no cell $name in [stage_db 12_fill]"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $present} {
        error "routed ECO: $name is $master, not $present"
    }
    if {[[ord::get_db] findMaster $wanted] eq "NULL"} {
        error "routed ECO: no master $wanted for $name"
    }
    lappend edits $name $present $wanted
}
if {[llength $edits] / 3 != $edit_count || $within_after != 0} {
    error "routed ECO: $edits_path lists [expr {[llength $edits] / 3}] of $edit_count edits, $within_after endpoints left within the margin"
}

# repair_antennas applies its own ratio margin to the partial ratios alone, and every metal rule
# of this kit is cumulative: the cumulative ratios are tightened by the level's margin around each
# check and repair of the margin, and the kit's ratios stand everywhere else
set kit_ratios {}
set margin_ratios {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] > 0} {
        set ratio [[$layer getDefaultAntennaRule] getCAR]
        dict set kit_ratios [$layer getName] $ratio
        dict set margin_ratios [$layer getName] [expr {$ratio * (1.0 - $routed_eco_antenna_margin / 100.0)}]
    }
}

proc set_cumulative_ratios {ratios} {
    dict for {name ratio} $ratios {
        [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $ratio
    }
}

proc nets_within_margin {report} {
    set_cumulative_ratios $::margin_ratios
    set count [check_antennas -report_file [report_file $report]]
    set_cumulative_ratios $::kit_ratios
    return $count
}

# diodes go in inside an ECO round, so that every other cell stays where it is and only the
# repaired nets are routed again
proc repair_within_margin {} {
    set_cumulative_ratios $::margin_ratios
    repair_antennas $::diode -iterations 1 -diode_only
    set_cumulative_ratios $::kit_ratios
}

set diode [lindex [split $tech_diode /] 0]
set diodes_before [count_diodes $diode]
set within_margin [nets_within_margin routed_eco_antennas_margin.txt]

# a database that meets both margins is saved as it is, without a round
set round 0
if {[llength $edits] || $within_margin} {
    # the round's incremental route starts from global routes, which a database read from disk lacks
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion

    eco_round {
        foreach {name present wanted} $::edits {
            replace_cell $name $wanted
        }
        repair_within_margin
    }

    # further rounds of diodes alone while a net within the margin is left
    while {[nets_within_margin routed_eco_antennas_margin_$round.txt] && $round < $route_antenna_iterations} {
        incr round
        eco_round {
            repair_within_margin
        }
    }
}
set within_margin_after [nets_within_margin routed_eco_antennas_margin_after.txt]
set antennas [check_antennas -report_file [report_file routed_eco_antennas.txt]]
check_placement -verbose -report_file_name [report_file routed_eco_check.txt]

set handle [open [report_file routed_eco.txt] w]
puts $handle "flat setup slack before: $setup_before ns, $within_before endpoints within the margin of $routed_eco_setup_margin ns"
foreach {name present wanted} $edits {
    puts $handle "sized: $name $present -> [[[$db_block findInst $name] getMaster] getName]"
}
puts $handle "buffers sized: [expr {[llength $edits] / 3}]"
puts $handle "flat setup slack after sizing, on the routes before the round: $setup_after ns"
puts $handle "nets within the antenna margin: $within_margin"
puts $handle "ECO round run: [expr {[llength $edits] || $within_margin ? "yes" : "no, both margins met"}]"
puts $handle "diode rounds after the first: $round"
puts $handle "nets within the antenna margin after: $within_margin_after"
puts $handle "diodes inserted: [expr {[count_diodes $diode] - $diodes_before}]"
puts $handle "antenna violations after: $antennas"
close $handle
save_stage 13_routed_eco
