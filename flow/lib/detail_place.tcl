source flow/lib/common.tcl

load_stage 6_global_place {slow fast}
read_constraints

# synthesis leaves one tie cell a module, which here drove 332 adder inputs across a channel, so
# every constant input gets a tie cell of its own beside it
foreach tie [list $tech_tie_high $tech_tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
repair_design

# buffers of a test control's tree that drive long wires take a stronger cell, so that their
# stage delays rest on the drive and not on the wire's estimated capacitance
if {[info exists place_control_drive]} {
    source flow/lib/test_controls.tcl
    dict for {port_name steps} $place_control_drive {
        lassign [control_loads $port_name] pins buffers
        set sized 0
        foreach name $buffers {
            set inst [[ord::get_db_block] findInst $name]
            set xs {}
            set ys {}
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set extent [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            set target ""
            foreach {length cell} $steps {
                if {$extent >= $length} {
                    set target $cell
                }
            }
            if {$target ne "" && [[$inst getMaster] getName] ne $target} {
                replace_cell $name $target
                incr sized
            }
        }
        utl::report "$port_name: $sized of [llength $buffers] buffers sized for their wire"
    }
}
if {$place_repair_timing} {
    repair_timing -setup -setup_margin [dict get $stage_setup_margins placement] -repair_tns 100 -max_passes 5
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file detail_place_check.txt]

check_constrained detail_place
report_stage_timing detail_place
save_stage 7_detail_place
