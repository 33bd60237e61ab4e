source flow/lib/common.tcl

# port sides of each level, by pattern; the derivative's levels keep the four-channel levels' sides
set pin_sides {
    mer_part {
        adc_data* south clk_core north shot_* north rpt_* north ring_in_* west clk_ring west
        rst_* west scan_* west ring_out_* east
    }
    mer_top {
        adc_data* south clk_core south rst_core_n south rpt_* north tx_* east ring_* west
        scan_* west clk_ring west rst_ring_n west
    }
}
dict set pin_sides mer8_part [dict get $pin_sides mer_part]
dict set pin_sides mer8_top [dict get $pin_sides mer_top]
set partition_level [expr {$block in {mer_part mer8_part}}]
set limits_file [file join signoff $block.limits.toml]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc toml_value {key} {
    set handle [open $::limits_file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
        error "$::limits_file has no $key"
    }
    return $value
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc utilization {} {
    lassign [core_box] x1 y1 x2 y2
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} continue
        set area [expr {$area + [master_area $master]}]
    }
    return [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]
}

# starting utilization, on the floorplan's database
proc check_floorplan {} {
    set value [utilization]
    if {abs($value - $::floorplan_utilization) > 0.01} {
        fail [format "starting utilization %.1f%%, target %.1f%%" [expr {100 * $value}] [expr {100 * $::floorplan_utilization}]]
    }
    lassign [core_box] x1 y1 x2 y2
    if {abs(fmod($x2 - $x1, $::tech_site_width)) > 1e-6 && abs(fmod($x2 - $x1, $::tech_site_width) - $::tech_site_width) > 1e-6} {
        fail "core width [expr {$x2 - $x1}] is off the site grid"
    }
    set rows [expr {($y2 - $y1) / $::tech_row_height}]
    if {abs($rows - round($rows)) > 1e-6} {
        fail "core height [expr {$y2 - $y1}] is not a whole number of rows"
    }
    puts [format "starting utilization %.1f%%" [expr {100 * $value}]]
}

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
        }
    }
    return none
}

proc check_pins {} {
    set sides [dict get $::pin_sides $::block]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set expected ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            fail "port $name has no side in the targets"
        } elseif {[pin_side $bterm] ne $expected} {
            fail "port $name is on the [pin_side $bterm] edge, target $expected"
        }
    }
}

# supply pins on the level's supply layer, and no signal pin above the top routing layer
proc check_layers {} {
    set tech [ord::get_db_tech]
    set top_layer [toml_value top_layer]
    set supply_layer [toml_value top_supply_layer]
    if {[lindex $::block_signal_layers 1] ne $top_layer} {
        fail "flow routes signals up to [lindex $::block_signal_layers 1], target $top_layer"
    }
    if {$::grid_top_layer ne $supply_layer} {
        fail "flow puts supply pins on $::grid_top_layer, target $supply_layer"
    }
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ne $supply_layer} {
                        fail "supply pin [$bterm getName] on [$layer getName], target $supply_layer"
                    }
                } elseif {[$layer getRoutingLevel] > $top_level} {
                    fail "pin [$bterm getName] on [$layer getName], above $top_layer"
                }
            }
        }
    }
}

# hold keep-outs: present as placement blockages, a whole number of rows, and free of cells
proc check_keepouts {} {
    set db_block [ord::get_db_block]
    set recorded [odb::dbStringProperty_find $db_block hold_keepouts]
    if {$recorded eq "NULL" || ![llength [$recorded getValue]]} {
        fail "no hold keep-outs recorded"
        return
    }
    set blockages {}
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    foreach keepout [$recorded getValue] {
        lassign $keepout name x1 y1 x2 y2
        set found 0
        foreach box $blockages {
            lassign $box bx1 by1 bx2 by2
            if {abs($bx1 - $x1) < 0.01 && abs($by1 - $y1) < 0.01 && abs($bx2 - $x2) < 0.01 && abs($by2 - $y2) < 0.01} {
                set found 1
            }
        }
        if {!$found} {
            fail "keep-out $name is not a placement blockage"
        }
        set rows [expr {($y2 - $y1) / $::tech_row_height}]
        if {$rows < 0.99 || abs($rows - round($rows)) > 1e-3} {
            fail "keep-out $name is [format %.2f $rows] rows high"
        }
        foreach inst [$db_block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[microns [$box xMin]] < $x2 - 0.001 && [microns [$box xMax]] > $x1 + 0.001 &&
                [microns [$box yMin]] < $y2 - 0.001 && [microns [$box yMax]] > $y1 + 0.001} {
                fail "cell [$inst getName] lies in keep-out $name"
                break
            }
        }
    }
}

# memories: pins facing south, west ones unmirrored, east ones mirrored, inside the core
proc check_memories {} {
    lassign [core_box] x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2}]
    foreach inst [memories] {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        set west [expr {[microns [$box xMax]] <= $centre}]
        set expected [expr {$west ? "R0" : "MY"}]
        if {$orientation ne $expected} {
            fail "memory [$inst getName] is $orientation, target $expected"
        }
        if {[microns [$box yMax]] < $y2 - $::tech_row_height * 40 && !$::partition_level} {
            fail "report buffer [$inst getName] is not at the north edge"
        }
    }
    if {$::partition_level} {
        set rows {}
        foreach inst [memories] {
            set side [memory_column $inst]
            set row [memory_row $inst]
            set box [$inst getBBox]
            set side_x [expr {$side eq "west" ? [microns [$box xMin]] : [microns [$box xMax]]}]
            set edge_x [expr {$side eq "west" ? $x1 : $x2}]
            if {abs($side_x - $edge_x) > 0.01} {
                fail "memory [$inst getName] is not against the $side edge"
            }
            if {$row == 0 && abs([microns [$box yMax]] - $y2) > 0.01} {
                fail "memory [$inst getName] is not flush with the north edge"
            }
            dict set rows $side $row [list [microns [$box yMin]] [microns [$box yMax]]]
        }
        dict for {side column} $rows {
            if {![dict exists $column 1]} continue
            set gap [expr {[lindex [dict get $column 0] 0] - [lindex [dict get $column 1] 1]}]
            if {$gap < $::floorplan_memory_channel} {
                fail [format "%s pin channel is %.2f um, target %.1f" $side $gap $::floorplan_memory_channel]
            }
        }
    }
}

# the nets that a net reaches through repair and port buffers
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::buffer_masters} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc scan_successor {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# chains: from each scan input through scan data pins to its scan output, one clock domain,
# balanced, within the length limit, and not ending on a synchronizer's first stage
proc check_chains {} {
    set db_block [ord::get_db_block]
    set ::buffer_masters {}
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend ::buffer_masters [$master getName]
        }
    }
    set seen [dict create]
    dict for {port chains} $::scan_chains {
        set lengths {}
        foreach chain $chains {
            set net [[$db_block findBTerm scan_in\[$chain\]] getNet]
            set length 0
            set last ""
            while {[set next [scan_successor $net]] ne ""} {
                set next_name [$next getName]
                if {[dict exists $seen $next_name]} {
                    fail "chain $chain passes $next_name twice"
                    break
                }
                dict set seen $next_name $chain
                if {[clock_port $next] ne $port} {
                    fail "chain $chain holds $next_name of clock [clock_port $next], target $port"
                }
                incr length
                set last $next
                set net [[$next findITerm Q] getNet]
            }
            set out [[$db_block findBTerm scan_out\[$chain\]] getNet]
            if {$last eq "" || $out ni [buffered_nets $net]} {
                fail "chain $chain does not reach scan_out\[$chain\]"
            } elseif {[string match *stage1* [$last getName]]} {
                fail "chain $chain ends on synchronizer stage [$last getName]"
            }
            if {$length > $::scan_max_length} {
                fail "chain $chain holds $length flops, more than $::scan_max_length"
            }
            lappend lengths $length
            puts "chain $chain: $length flops"
        }
        if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
            fail "chains of $port are unbalanced: $lengths"
        }
    }
    # spare registers placed with the design keep their scan pins tied and stay off the chains
    set unchained 0
    set spares 0
    foreach inst [$db_block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_c* [$inst getName]]} {
            incr spares [expr {$master in [dict values $::scan_flop_map]}]
        } elseif {[dict exists $::scan_flop_map $master]} {
            fail "flop [$inst getName] has no scan twin"
        } elseif {$master in [dict values $::scan_flop_map] && ![dict exists $seen [$inst getName]]} {
            incr unchained
        }
    }
    if {$unchained} {
        fail "$unchained scan flops are on no chain"
    }
    if {$spares} {
        puts "spare registers: $spares, on no chain"
    }
}

set stage $::env(CHECK_STAGE)
load_stage $stage {slow}
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
if {$stage eq "3_floorplan"} {
    check_floorplan
} else {
    check_pins
    check_layers
    check_keepouts
    check_memories
    check_chains
    puts [format "placed utilization %.1f%%" [expr {100 * [utilization]}]]
}

if {[llength $failures]} {
    puts "targets: [llength $failures] failed"
    exit 1
}
puts "targets: all met"
