source flow/lib/common.tcl

load_stage 7_detail_place {slow fast}
read_constraints
block_clock_tree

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
