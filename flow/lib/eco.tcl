# one round of an ECO on the routed database: cells that the ECO leaves alone are locked, so only
# new and resized cells move, and only nets whose pins changed are routed again, clock nets never
proc unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

proc eco_round {edits} {
    set db_block [ord::get_db_block]
    set before [dict create]
    foreach inst [$db_block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    uplevel #0 $edits
    foreach inst [$db_block getInsts] {
        if {[unchanged $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$db_block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    foreach inst [$db_block getInsts] {
        if {[unchanged $before $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            set held 0
            foreach pattern $::eco_held_nets {
                if {[string match $pattern [$net getName]]} {
                    set held 1
                }
            }
            if {!$held} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [report_file eco_route_drc.rpt]
    filler_placement $::tech_fill_cells
    global_connect
}
