source flow/lib/common.tcl
source flow/lib/spare_mix.tcl
source flow/$block/spares.tcl
source flow/lib/eco_cells.tcl

load_stage $::env(SPARES_INPUT) {slow fast}
set ::clock_tree_built 1
read_constraints

set db [ord::get_db]
set db_block [ord::get_db_block]
set cells_before [llength [$db_block getInsts]]

# cluster places: the centres of a grid over the region, less those that fall on a memory, a
# partition or the halo around one
set core [$db_block getCoreArea]
lassign [spare_region $core] region_left region_bottom region_right region_top
set halo [expr {int($spare_halo * 1000)}]
set blocked {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
lassign $spare_grid columns rows
set places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$region_left + ($region_right - $region_left) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {$region_bottom + ($region_top - $region_bottom) * (2 * $row + 1) / (2 * $rows)}]
        set free 1
        foreach box $blocked {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set free 0
            }
        }
        if {$free} {
            lappend places [list $x $y]
        }
    }
}
if {![llength $places]} {
    error "spares: no grid place lies outside the memories and partitions"
}

# one cluster: the mix's cells, each input but the registers' clocks on a tie cell of the level
# that the pin wants, at most spare_tie_fanout pins to a tie
proc spare_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name of $master"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc tie_pins {prefix level pins x y} {
    set db_block [ord::get_db_block]
    lassign [dict get {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}} $level] master output
    set count 0
    while {[llength $pins]} {
        set group [lrange $pins 0 [expr {$::spare_tie_fanout - 1}]]
        set pins [lrange $pins $::spare_tie_fanout end]
        set name ${prefix}_tie${level}$count
        set tie [spare_cell $name $master $x $y]
        set net [odb::dbNet_create $db_block ${name}_net]
        [$tie findITerm $output] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        incr count
    }
}

# a cluster's clock buffer joins the nearest leaf with room under the fanout limit of the ungated
# trees below the level's spare clock roots: a net that a buffer drives and that drives registers,
# and clock gates perhaps, but no buffer, memory or partition, which a root reaches through
# buffers alone. A net further
# up would delay every register below it, as one of the top's buffer chains did by 0.09 ns.
# The clusters' wires and buffers also delay the leaf's own registers, so a leaf whose registers
# start a path with less than spare_launch_margin of setup slack takes none. Four clusters on a
# leaf of the top's merge delayed its count register by 0.17 ns in r32.
set spare_launch_margin 0.5

# worst setup slack of the paths that a register starts, on the stage's estimate
proc launch_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "spares: no timing pin for [$inst getName]"
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc ungated_leaves {} {
    set db_block [ord::get_db_block]
    set roots {}
    foreach name $::spare_clock_roots {
        set root [$db_block findNet $name]
        if {$root eq "NULL"} {
            error "spares: no clock net $name"
        }
        lappend roots $root
    }
    set leaves [dict create]
    foreach net [tree_nets $roots] {
        set registers 0
        set others 0
        set loads 0
        set places {}
        set launch 1e30
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {$master eq [lindex [split $::tech_diode /] 0]} continue
            incr loads
            lappend places [$load getLocation]
            if {[buffer $load] || [[$load getMaster] isBlock]} {
                incr others
            } elseif {[string match sg13g2_*df* $master]} {
                incr registers
                set launch [expr {min($launch, [launch_slack $load])}]
            }
        }
        set driver [driver $net]
        if {$registers && !$others && $driver ne "" && [buffer $driver]} {
            dict set leaves [$net getName] [list $net $loads $places $launch]
        }
    }
    return $leaves
}

# the leaf whose nearest pin lies nearest, since the router joins the new pin to the leaf there
proc hang_on_tree {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $::spare_tree_nets {
        lassign $leaf net loads places launch
        if {$loads >= $::spare_tree_fanout || $launch < $::spare_launch_margin} continue
        foreach place $places {
            set distance [manhattan $place [list $x $y]]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spares: no leaf below $::spare_clock_roots with room and $::spare_launch_margin ns of launch slack for [[$iterm getInst] getName]"
    }
    lassign [dict get $::spare_tree_nets $best] net loads places launch
    $iterm connect $net
    dict set ::spare_tree_nets $best [list $net [expr {$loads + 1}] [concat $places [list [list $x $y]]] $launch]
    dict set ::spare_joined_nets $best $net
    lappend ::spare_clock_distances [expr {$best_distance / 1000.0}]
}

proc spare_cluster {index x y} {
    set prefix [format spare_c%02d $index]
    set low {}
    set high {}
    set clocked {}
    foreach {kind master count} $::spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [spare_cell ${prefix}_$kind$copy $master $x $y]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getName] in $::spare_clock_pins} {
                    lappend clocked $iterm
                } elseif {[$mterm getName] in $::spare_high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
    }
    tie_pins $prefix low $low $x $y
    tie_pins $prefix high $high $x $y

    # the cluster's own clock buffer takes one place on a leaf for all its registers
    set buffer [spare_cell ${prefix}_clockbuf $::spare_clock_buffer $x $y]
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_clock]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            hang_on_tree $iterm
        }
    }
    foreach iterm $clocked {
        $iterm connect $net
    }
}

# repair and later ECO rounds leave the clusters and their ties alone; the supplies are joined
# first, since global_connect passes over a don't-touch cell
proc hold_spares {} {
    global_connect
    dict for {name net} $::spare_joined_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_c* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_c* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# the clusters, placed and routed in one round with every other cell locked; the round's
# incremental route starts from global routes, which a database read from disk lacks
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# the leaves are timed on the extraction that SPARES_EXTRACTION names, where a level has one, and
# else on the global routes. The top names its fill stage's, which the routed ECO changes only by
# diodes: on the global routes the merge's leaf read 0.531 ns in r33, and 0.209 ns extracted.
if {[info exists ::env(SPARES_EXTRACTION)] && $::env(SPARES_EXTRACTION) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPARES_EXTRACTION)_$corner.spef
    }
} else {
    estimate_parasitics -global_routing
}

set spare_tree_nets [ungated_leaves]
set spare_joined_nets [dict create]
set spare_clock_distances {}
set index 0
eco_round {
    foreach place $::places {
        spare_cluster $::index {*}$place
        incr ::index
    }
    hold_spares
}

lassign [antenna_rounds spares] round antennas
check_placement -verbose -report_file_name [report_file spares_check.txt]

# cluster count, their share of the standard-cell area and where each landed
set spare_area 0.0
set cell_area 0.0
set clusters [dict create]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $tech_fill_cells} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
        set spare_area [expr {$spare_area + $area}]
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
}
set handle [open [report_file spares.txt] w]
puts $handle "clusters: $index"
puts $handle "mix: [join [lmap {kind master count} $spare_mix {string cat "$count $master"}] {, }]"
puts $handle "spare cell area: [format %.1f $spare_area] um2 of [format %.1f $cell_area] um2 ([format %.2f [expr {100.0 * $spare_area / $cell_area}]]%)"
puts $handle "cluster clock buffers below [join $spare_clock_roots {, }]: [llength $spare_clock_distances], on [dict size $spare_joined_nets] leaves, farthest [format %.1f [tcl::mathfunc::max {*}$spare_clock_distances]] um from the leaf's nearest pin"
dict for {name net} $spare_joined_nets {
    set fed {}
    foreach iterm [$net getITerms] {
        if {[string match spare_c* [[$iterm getInst] getName]]} {
            lappend fed [lindex [split [[$iterm getInst] getName] _] 1]
        }
    }
    set launch [lindex [dict get $spare_tree_nets $name] 3]
    set launch [expr {$launch < 1e6 ? [format "%.3f ns" $launch] : "none"}]
    puts $handle "clock of clusters [join $fed {, }]: $name, worst launch slack before the stage $launch"
}
puts $handle "antenna rounds: $round"
puts $handle "antenna violations after: $antennas"
puts $handle "cells before: $cells_before, after: [llength [$db_block getInsts]]"
dict for {cluster locations} $clusters {
    set xs [lmap location $locations {lindex $location 0}]
    set ys [lmap location $locations {lindex $location 1}]
    puts $handle [format "cluster %s: x %.2f to %.2f, y %.2f to %.2f" $cluster \
        [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] \
        [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]]]
}
close $handle
report_stage_timing spares global_routing
save_stage $::env(FINAL_INPUT)
