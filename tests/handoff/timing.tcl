source flow/lib/common.tcl

# the routed netlist on the parasitics of one corner, or the level's view in a wrapper, each with
# the SDC that the view was written from
set level $::env(BLOCK)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_LEVEL_DIR)
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]
read_libraries [list $corner]
if {$view eq ""} {
    read_verilog [file join $dir $level.v]
    link_design $level
} else {
    read_lef [file join $dir $level.lef]
    read_liberty -corner $corner $view
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design ${level}_view
}
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc [file join $dir ${level}_func.sdc]
if {$view eq ""} {
    read_spef [file join $dir ${level}_$corner.spef]
}

set out [open $::env(HANDOFF_TIMING) w]
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

proc record {table key value pin side {type check}} {
    upvar $table found
    if {![dict exists $found $key] || [tcl::mathfunc::$side $value [lindex [dict get $found $key] 0]] == $value} {
        dict set found $key [list $value $pin $type]
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# inputs: the latest arrival that meets setup and the earliest that meets hold, over every endpoint
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach side {max min} {
        foreach rf {rise fall} {
            set found {}
            foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
                set start [[[$end path] start_path] arrival]
                set type [expr {[$end is_path_delay] ? "max_delay" : "check"}]
                if {$side eq "max"} {
                    record found [get_name [$end target_clk]] [expr {$start + [$end slack]}] [get_full_name [$end pin]] min $type
                } else {
                    record found [get_name [$end target_clk]] [expr {$start - [$end slack]}] [get_full_name [$end pin]] max $type
                }
            }
            dict for {clock value} $found {
                puts $out [join [list [expr {$side eq "max" ? "setup" : "hold"}] $name $clock $rf [ns [lindex $value 0]] {*}[lrange $value 1 2]] \t]
            }
        }
    }
}

# outputs: the latest and earliest arrival from each launching clock, at the SDC's load
foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach rf {rise fall} {
            set found {}
            foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
                set clock [sta::get_property $end startpoint_clock]
                if {[$end is_unconstrained] || $clock eq "" || $clock eq "NULL"} continue
                record found [get_name $clock] [$end data_arrival_time] $name $side
            }
            dict for {clock value} $found {
                puts $out [join [list [expr {$side eq "max" ? "late" : "early"}] $name $clock $rf [ns [lindex $value 0]] $name check] \t]
            }
        }
    }
}
close $out
puts "handoff-timing: wrote $::env(HANDOFF_TIMING)"
