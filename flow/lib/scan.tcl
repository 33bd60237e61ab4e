set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set db_block [ord::get_db_block]
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $name]
        $bterm connect $net
    }
    return $net
}

# every plain flop becomes its scan twin, with the enable on scan_en and the scan input open
proc scan_replace {} {
    set db [ord::get_db]
    set db_block [ord::get_db_block]
    set enable [port_net scan_en]
    set flops {}
    foreach inst [$db_block getInsts] {
        if {[dict exists $::scan_flop_map [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set scan_master [$db findMaster [dict get $::scan_flop_map [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set replacement [odb::dbInst_create $db_block $scan_master $name]
        foreach {pin net} $connections {
            [$replacement findITerm $pin] connect $net
        }
        [$replacement findITerm SCE] connect $enable
    }
    utl::report "scan: [llength $flops] flops replaced"
    return [llength $flops]
}

proc scan_flops {} {
    set masters [dict values $::scan_flop_map]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend flops $inst
        }
    }
    return $flops
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set clock_input [$source findITerm CLK]
        if {$clock_input ne "NULL" && [[$source getMaster] getName] ni [dict values $::scan_flop_map]} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# chains by location: each clock domain is cut into as many vertical strips as it has chains,
# and every strip is walked row by row in alternate directions
proc scan_stitch {chains max_length} {
    set row_height [expr {int($::tech_row_height * 1000)}]
    set domains [dict create]
    foreach inst [scan_flops] {
        set port [clock_port $inst]
        if {![dict exists $chains $port]} {
            error "scan: [$inst getName] is clocked from '$port', which has no chain"
        }
        dict lappend domains $port $inst
    }

    set lengths {}
    dict for {port flops} $domains {
        set indices [dict get $chains $port]
        set count [llength $indices]
        set by_x {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            lappend by_x [list $x $y $inst]
        }
        set by_x [lsort -integer -index 0 $by_x]
        set total [llength $by_x]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set strip {}
            foreach entry [lrange $by_x $first $last] {
                lassign $entry x y inst
                set row [expr {$y / $row_height}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend strip [list $row $key [$inst getName] $inst]
            }
            set strip [lsort -integer -index 1 $strip]
            set strip [lsort -integer -index 0 $strip]
            set order {}
            foreach entry $strip {
                lappend order [lindex $entry 3]
            }
            if {[llength $order] > $max_length} {
                error "scan: chain [lindex $indices $chain] would hold [llength $order] flops, more than $max_length"
            }
            set order [scan_move_synchronizer_end $order]
            scan_connect $order [lindex $indices $chain]
            lappend lengths [lindex $indices $chain] [llength $order]
        }
    }
    return $lengths
}

# a chain must not end on a synchronizer's first stage
proc scan_move_synchronizer_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last
    return $order
}

proc scan_connect {order chain} {
    set db_block [ord::get_db_block]
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $db_block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # the RTL ties each scan output low, and that tie or buffer goes once the chain drives the port
    set bterm [$db_block findBTerm scan_out\[$chain\]]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $old_net
            foreach driver $drivers {
                set other_loads 0
                foreach iterm [$driver getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        incr other_loads
                    }
                }
                if {$other_loads == 0} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
}
