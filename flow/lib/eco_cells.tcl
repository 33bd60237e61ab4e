# a cell that ends a cone: a register, latch, clock gate, memory or hardened block
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach pattern $::eco_sequential_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# the buffers of clock and reset trees
set eco_buffer_masters {sg13g2_buf_*}

proc buffer {inst} {
    foreach pattern $::eco_buffer_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode} {
            incr count
        }
    }
    return $count
}

# the manhattan distance of two places
proc manhattan {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# every net of a buffer tree below its roots, each before the nets that its buffers drive
proc tree_nets {roots} {
    set nets {}
    set pending $roots
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![buffer [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# the leaf of a buffer tree, clock or reset, nearest to a place among those with room for another
# load: the tree is followed up through its buffers to the gate or register that drives it, and
# down again to every leaf
proc spare_net {net near} {
    set root $net
    while {[set inst [driver $root]] ne "" && [buffer $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set root [$iterm getNet]
            }
        }
    }
    set best ""
    set best_distance 0
    foreach candidate [tree_nets [list $root]] {
        set leaf 0
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [sequential [$iterm getInst]]} {
                set leaf 1
            }
        }
        if {!$leaf || [loads $candidate] >= $::eco_max_fanout || [driver $candidate] eq ""} continue
        set distance [manhattan [[driver $candidate] getLocation] [$near getLocation]]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "functional ECO: no leaf of the tree of [$net getName] has room for another load"
    }
    return $best
}

# a released final database with its constraints, at both corners
proc read_released {folder} {
    read_libraries {slow fast}
    read_db [file join $folder final.odb]
    apply_tech_settings
    set ::clock_tree_built 1
    read_constraints
}

# antenna rounds as in detailed routing, each an ECO round of one repair
proc antenna_rounds {stage} {
    set round 0
    while {[check_antennas -report_file [report_file ${stage}_antennas_$round.txt]] && $round < $::route_antenna_iterations} {
        incr round
        eco_round {
            repair_antennas [lindex [split $::tech_diode /] 0] -iterations 1
        }
    }
    return [list $round [check_antennas -report_file [report_file ${stage}_antennas.txt]]]
}
