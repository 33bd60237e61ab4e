set block $env(BLOCK)
set database $env(SPARES_DB)
set report $env(SPARES_REPORT)
source flow/tech/sg13g2.tcl
source flow/lib/spare_mix.tcl
source flow/$block/spares.tcl
if {[info exists env(SPARES_MAX_DISTANCE)]} {
    set spare_max_distance $env(SPARES_MAX_DISTANCE)
}
file delete $report
set failures {}
set lines {}

read_db $database
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc register {master} {
    set name [$master getName]
    return [expr {[string match sg13g2_*df* $name] || ([string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name])}]
}

# spare cells by cluster, and the level's own registers
set spare_cells {}
set spare_registers {}
set clusters [dict create]
set registers {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^spare_c(\d+)_(\S+)$} [$inst getName] -> cluster kind]} {
        lappend spare_cells [concat [centre $inst] $cluster]
        dict lappend clusters $cluster $kind
        if {[string match flop* $kind]} {
            lappend spare_registers [concat [centre $inst] $cluster]
        }
    } elseif {[register $master]} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    lappend failures "no registers in $database"
}
if {![dict size $clusters]} {
    lappend failures "no spare cluster in $database"
}

# every cluster holds the level's mix
set mix {}
foreach {kind master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend mix $kind$copy
    }
}
dict for {cluster kinds} $clusters {
    foreach kind $mix {
        if {$kind ni $kinds} {
            lappend failures "cluster $cluster lacks its $kind"
        }
    }
}

# distance from each register to the nearest spare cell, worst of each module
set worst [dict create]
set overall 0.0
set overall_name ""
if {[llength $spare_cells]} {
    foreach inst $registers {
        lassign [centre $inst] x y
        set nearest ""
        foreach cell $spare_cells {
            lassign $cell cell_x cell_y
            set distance [expr {(abs($x - $cell_x) + abs($y - $cell_y)) / $dbu}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set module [lindex [split [$inst getName] /] 0]
        if {[llength [split [$inst getName] /]] == 1} {
            set module (top)
        }
        if {![dict exists $worst $module] || $nearest > [lindex [dict get $worst $module] 0]} {
            dict set worst $module [list $nearest [$inst getName]]
        }
        if {$nearest > $overall} {
            set overall $nearest
            set overall_name [$inst getName]
        }
    }
}
lappend lines "clusters: [dict size $clusters]"
lappend lines "registers: [llength $registers]"
foreach module [lsort [dict keys $worst]] {
    lassign [dict get $worst $module] distance name
    lappend lines [format "module %s: farthest register %.1f um from a spare cell (%s)" $module $distance $name]
}
lappend lines [format "largest distance: %.1f um (%s), limit %.1f um" $overall $overall_name $spare_max_distance]
if {$overall > $spare_max_distance} {
    lappend failures [format "register %s lies %.1f um from the nearest spare cell, over %.1f um" $overall_name $overall $spare_max_distance]
}

# every spare register is clocked, through its cluster's buffer, so that a metal-only change
# needs no clock wire
set unclocked {}
foreach inst [$db_block getInsts] {
    if {![regexp {^spare_c\d+_flop} [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driven 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                set driven 1
            }
        }
    }
    if {!$driven} {
        lappend unclocked [$inst getName]
    }
}
lappend lines "spare registers: [llength $spare_registers], unclocked [llength $unclocked]"
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] spare registers have no clock: [lrange $unclocked 0 4]"
}

foreach failure $failures {
    lappend lines "FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL" : "PASS"}]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
