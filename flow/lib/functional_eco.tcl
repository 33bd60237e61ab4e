source flow/lib/common.tcl
source flow/$block/functional_eco.tcl
source flow/lib/eco_cells.tcl

# the released final database, with the patch that eco_cones.tcl drew from the resynthesized RTL
read_released $env(ECO_BASE)
set handle [open [file join $build_dir functional_eco_patch.tcl]]
set patch [split [read $handle] \n]
close $handle
foreach line $patch {
    if {[lindex $line 0] eq "set"} {
        eval $line
    }
}

# the ECO adds no scan cell, so the chains are those of the released database
file copy -force [file join $env(ECO_BASE) reports scan_chains.txt] [report_file scan_chains.txt]

set db_block [ord::get_db_block]
set diode [lindex [split $tech_diode /] 0]
set cells_before [llength [$db_block getInsts]]
set patch_nets [dict create]
set touched_nets [dict create]
set swept_nets {}
set added_cells {}
set removed_cells {}

proc eco_name {name} {
    set leaf [lindex [split $name /] end]
    return [string range $name 0 end-[string length $leaf]]eco_$leaf
}

proc patch_net {reference} {
    set db_block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        port {
            set net [[$db_block findBTerm $name] getNet]
        }
        pin {
            set iterm [[$db_block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $db_block [eco_name $name/$pin]]
                $iterm connect $net
            }
        }
        net {
            if {![dict exists $::patch_nets $name]} {
                set created $name
                if {[$db_block findNet $name] ne "NULL"} {
                    set created [eco_name $name]
                }
                dict set ::patch_nets $name [odb::dbNet_create $db_block $created]
            }
            set net [dict get $::patch_nets $name]
        }
    }
    if {$net eq "NULL"} {
        error "functional ECO: no net for $reference"
    }
    dict set ::touched_nets [$net getName] $net
    return $net
}

proc eco_cell {name master pins} {
    set db_block [ord::get_db_block]
    set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] [eco_name $name]]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend ::added_cells [$inst getName]
}

proc eco_register {name master pins sibling} {
    set db_block [ord::get_db_block]
    if {[$db_block findInst $name] ne "NULL"} {
        error "functional ECO: register $name is already in the released database"
    }
    set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "sibling"} {
            set other [$db_block findInst $sibling]
            set net [spare_net [[$other findITerm $pin] getNet] $other]
            dict set ::touched_nets [$net getName] $net
        } else {
            set net [patch_net $reference]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::added_cells $name
}

proc eco_input {name pin reference} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    lappend ::swept_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
}

proc live_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode} {
            incr loads
        }
    }
    return $loads
}

# gates that the patch leaves without a load go, with their diodes, back to the registers
proc sweep {} {
    set db_block [ord::get_db_block]
    while {[llength $::swept_nets]} {
        set net [lindex $::swept_nets end]
        set ::swept_nets [lrange $::swept_nets 0 end-1]
        if {[$db_block findNet [$net getName]] ne $net || [live_loads $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [sequential $driver]} continue
        set outputs {}
        set inputs {}
        set live 0
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $other
                incr live [live_loads $other]
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        if {$live} continue
        lappend ::removed_cells [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            foreach iterm [$output getITerms] {
                lappend ::removed_cells [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $output
        }
        foreach input $inputs {
            dict set ::touched_nets [$input getName] $input
            lappend ::swept_nets $input
        }
    }
}

# a net that the patch takes over the fanout limit hands the new loads, and as many released ones
# as it must, to a buffer
proc buffer_fanout {} {
    set db_block [ord::get_db_block]
    set added [dict create]
    foreach name $::added_cells {
        dict set added $name 1
    }
    set count 0
    dict for {name net} $::touched_nets {
        if {[$db_block findNet $name] ne $net || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[loads $net] <= $::eco_max_fanout} continue
        set moved {}
        set kept {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::diode} continue
            if {[dict exists $added [[$iterm getInst] getName]]} {
                lappend moved $iterm
            } else {
                lappend kept $iterm
            }
        }
        while {[llength $kept] + 1 > $::eco_max_fanout} {
            lappend moved [lindex $kept end]
            set kept [lrange $kept 0 end-1]
        }
        set pins [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        incr count
        set buffer_name [eco_name [file dirname $name]/fanout_$count]
        insert_buffer -buffer_cell $::eco_fanout_buffer -load_pins [get_pins $pins] -buffer_name $buffer_name \
            -net_name [eco_name [file dirname $name]/fanout_net_$count]
        set buffered [[lindex $moved 0] getNet]
        lappend ::added_cells [[driver $buffered] getName]
        dict set ::touched_nets [$buffered getName] $buffered
    }
}

# new cells start at the mean place of the cells that they connect to, and the legalizer moves
# them from there, every released cell locked
proc place_near {} {
    set db_block [ord::get_db_block]
    foreach round {1 2 3} {
        foreach name $::added_cells {
            set inst [$db_block findInst $name]
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach name $::added_cells {
        if {![[$db_block findInst $name] isPlaced]} {
            error "functional ECO: no place for $name"
        }
    }
}

# routes of nets that gained or lost a pin are taken out, clock leaves that gained a register too
proc reroute_touched {} {
    dict for {name net} $::touched_nets {
        if {[[ord::get_db_block] findNet $name] eq $net && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# the round's incremental route starts from global routes, which a database read from disk lacks
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

eco_round {
    foreach line $::patch {
        if {[lindex $line 0] in {eco_cell eco_register eco_input}} {
            eval $line
        }
    }
    sweep
    buffer_fanout
    place_near
    reroute_touched
}

lassign [antenna_rounds functional_eco] round antennas
check_placement -verbose -report_file_name [report_file functional_eco_check.txt]

set handle [open [report_file functional_eco.txt] w]
puts $handle "new registers: [llength $eco_new_registers]"
puts $handle "changed registers: [expr {[llength $eco_targets] - [llength $eco_new_registers]}]"
puts $handle "cells added: [llength $added_cells]"
puts $handle "cells removed: [llength $removed_cells]"
puts $handle "nets routed again: [dict size $touched_nets]"
puts $handle "antenna rounds: $round"
puts $handle "antenna violations after: $antennas"
puts $handle "cells before: $cells_before, after: [llength [$db_block getInsts]]"
foreach name $removed_cells {
    puts $handle "removed: $name"
}
close $handle
report_stage_timing functional_eco global_routing
save_stage 13_functional_eco
