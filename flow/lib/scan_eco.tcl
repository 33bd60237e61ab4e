source flow/lib/common.tcl
source flow/$block/functional_eco.tcl
source flow/$block/scan_eco.tcl
source flow/lib/eco_cells.tcl

# the released final database, whose chains are the flow's report
read_released $env(SCAN_ECO_BASE)

set db_block [ord::get_db_block]
set diode [lindex [split $tech_diode /] 0]
set cells_before [llength [$db_block getInsts]]
set scan_masters [dict values $scan_flop_map]
set touched_nets [dict create]
set released_lengths [dict create]
set handle [open [file join $env(SCAN_ECO_BASE) reports scan_chains.txt]]
foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
        error "scan ECO: unparsed line of the released chains: $line"
    }
    dict set released_lengths $chain $length
}
close $handle

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [$object getLocation]
}

proc distance {first second} {
    return [manhattan [location $first] [location $second]]
}

# what drives a scan input: the register or scan port behind the buffers and delay cells that
# hold repair put on the link
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        set driver [driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] getName] in $::scan_masters} {
            return $driver
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# the register whose scan input a net reaches through buffers, inverters and delay cells, or
# "end" at the chain's scan output port
proc chain_next {net out} {
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$out getNet] eq $current} {
            return end
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::scan_masters} {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
            } elseif {[buffer_like $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

proc chain_length {chain} {
    set db_block [ord::get_db_block]
    set net [[$db_block findBTerm scan_in\[$chain\]] getNet]
    set out [$db_block findBTerm scan_out\[$chain\]]
    set length 0
    while {[set next [chain_next $net $out]] ne "end"} {
        if {$next eq "" || $length > $::scan_flop_count} {
            error "scan ECO: chain $chain breaks after $length registers at [$net getName]"
        }
        incr length
        set net [[$next findITerm Q] getNet]
    }
    return $length
}

proc buffer_like {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
        [string match sg13g2_inv_* $master]}]
}

# a new register becomes its scan twin in place, with the same name and connections
proc scan_twin {inst} {
    set db_block [ord::get_db_block]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_flop_map $master]} {
        error "scan ECO: $name is a $master, which has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $db_block [[ord::get_db] findMaster [dict get $::scan_flop_map $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    $twin setOrient $orientation
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    return $twin
}

# the link of the register's clock whose two ends lie nearest to it: the register goes between
# them, so that the chain gains the least wire
proc link_register {inst} {
    set port [clock_port $inst]
    set best ""
    set best_cost 0
    foreach other [scan_flops] {
        if {$other eq $inst} continue
        set scan_input [$other findITerm SCD]
        set source [scan_source [$scan_input getNet]]
        if {$source eq "" || $source eq $inst} continue
        if {[clock_port $other] ne $port} continue
        set cost [expr {[distance $source $inst] + [distance $inst $other] - [distance $source $other]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $other
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "scan ECO: no chain of $port for [$inst getName]"
    }

    set scan_input [$best findITerm SCD]
    set link_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $link_net
    set output_net [[$inst findITerm Q] getNet]
    $scan_input connect $output_net

    # the scan enable comes from the nearest leaf of the enable's buffer tree with room
    set enable [spare_net [[$best findITerm SCE] getNet] $inst]
    [$inst findITerm SCE] connect $enable

    foreach net [list $link_net $output_net $enable [[$inst findITerm CLK] getNet]] {
        dict set ::touched_nets [$net getName] $net
    }
    return [list [$inst getName] $port [$best getName] [expr {$best_cost / 1000.0}]]
}

# the functional ECO named a fanout buffer on a net of the partition's top module, and its net,
# with a leading "./", under which a SPEF reader cannot find them
foreach object [concat [$db_block getInsts] [$db_block getNets]] {
    if {[string match ./* [$object getName]]} {
        $object rename [string range [$object getName] 2 end]
    }
}

# the round's incremental route starts from global routes, which a database read from disk lacks
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set registers {}
foreach pattern $eco_added_registers {
    foreach inst [$db_block getInsts] {
        if {[string match $pattern [$inst getName]] && [sequential $inst]} {
            lappend registers $inst
        }
    }
}
if {[llength $registers] != $scan_eco_register_count} {
    error "scan ECO: [llength $registers] registers match the added ones, $scan_eco_register_count expected"
}

set links {}
eco_round {
    foreach inst $::registers {
        set twin [scan_twin $inst]
        lappend ::links [link_register $twin]
    }
    scan_eco_mend
    dict for {name net} $::touched_nets {
        if {[[ord::get_db_block] findNet $name] eq $net && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

lassign [antenna_rounds scan_eco] round antennas
check_placement -verbose -report_file_name [report_file scan_eco_check.txt]

# chains traced on the new database, each longer by the registers that joined it
set scan_flop_count [llength [scan_flops]]
set handle [open [report_file scan_chains.txt] w]
set added [expr {0}]
dict for {chain length} $released_lengths {
    set traced [chain_length $chain]
    puts $handle "chain $chain $traced"
    incr added [expr {$traced - $length}]
}
close $handle
if {$added != [llength $registers]} {
    error "scan ECO: the chains gained $added registers, [llength $registers] were linked"
}

set handle [open [report_file scan_eco.txt] w]
puts $handle "registers linked: [llength $registers]"
foreach link $links {
    lassign $link name port next cost
    puts $handle "linked: $name ($port) before $next, [format %.1f $cost] um of chain wire added"
}
puts $handle "nets routed again: [dict size $touched_nets]"
puts $handle "antenna rounds: $round"
puts $handle "antenna violations after: $antennas"
puts $handle "cells before: $cells_before, after: [llength [$db_block getInsts]]"
close $handle
report_stage_timing scan_eco global_routing
save_stage 14_scan_eco
