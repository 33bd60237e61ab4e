source flow/lib/common.tcl

load_stage 7_detail_place {slow fast}
read_constraints
block_clock_tree

# repeaters to far registers: the tree builder hangs a register that lies far from every cluster
# on the nearest leaf, however far. The partition's ring reset synchronizers sit by their reset
# ports, 900 to 1,020 um from their leaves, and one clock pin reached 157 ps against 150 ps at
# the typical corner (r31, r32). A register beyond clock_sink_reach gets repeaters at even steps
# on the line from its leaf buffer; the top's farthest register, 562 um out, meets the limit.
set clock_sink_reach 600.0
set clock_repeater sg13g2_buf_4
set db_block [ord::get_db_block]
set reach [expr {int($clock_sink_reach * 1000)}]
set far_sinks {}
foreach inst [$db_block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[buffer_pin $inst OUTPUT] getNet]
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![string match sg13g2_*df* [[$load getMaster] getName]]} continue
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $reach} {
            lappend far_sinks [list $iterm $net $driver_x $driver_y $x $y $distance]
        }
    }
}
set repeaters 0
foreach sink $far_sinks {
    lassign $sink iterm net driver_x driver_y x y distance
    set steps [expr {int(ceil(double($distance) / $reach))}]
    for {set step 1} {$step < $steps} {incr step} {
        set repeater [odb::dbInst_create $db_block [[ord::get_db] findMaster $clock_repeater] clkbuf_reach_$repeaters]
        $repeater setLocation [expr {$driver_x + ($x - $driver_x) * $step / $steps}] \
            [expr {$driver_y + ($y - $driver_y) * $step / $steps}]
        $repeater setPlacementStatus PLACED
        [buffer_pin $repeater INPUT] connect $net
        set net [clock_net clknet_reach_$repeaters]
        [buffer_pin $repeater OUTPUT] connect $net
        incr repeaters
    }
    $iterm disconnect
    $iterm connect $net
    utl::report "[[$iterm getInst] getName]: [expr {$distance / 1000.0}] um from its leaf, repeaters: [expr {$steps - 1}]"
}

# port budgets follow the built tree, so the constraints are read again with the clocks propagated
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement

# the tree and its legalization move cells, so slew and load are repaired before timing
repair_design

# the rows kept for hold delay cells are released, and the delay cells allowed, for hold repair
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach cell $tech_hold_buffers {
    unset_dont_use [get_lib_cells */$cell]
}
repair_timing -setup -hold -setup_margin [dict get $stage_setup_margins clock_tree] -hold_margin $stage_hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file clock_tree_check.txt]

check_constrained clock_tree
report_stage_timing clock_tree
report_clock_skew > [report_file clock_tree_skew.txt]
report_checks -path_delay min -group_path_count 20 -digits 3 > [report_file clock_tree_hold_paths.txt]
save_stage 8_clock_tree
