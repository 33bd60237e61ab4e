# the kit's values below which the set-up's wire and via estimate may not lie, in kohm and pF per um
# and kohm a via. Wire resistance is the openrcx rules' value, since sign-off extracts with those
# rules and they lie below the technology LEF's sheet resistance. Capacitance and via resistance are
# the technology LEF's, which the extraction also takes for its vias.

proc reference_read {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc reference_number {value what} {
    if {![string is double -strict $value]} {
        error "unparsed $what: '$value'"
    }
    return $value
}

# technology LEF
proc reference_lef {path} {
    set layers [dict create]
    set order {}
    set name {}
    foreach line [split [reference_read $path] "\n"] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$name eq "" && [regexp {^LAYER\s+([^\s;]+)$} $line -> name]} {
            dict set layers $name [dict create]
            lappend order $name
            continue
        }
        if {$name eq ""} {
            continue
        }
        if {$line eq "END $name"} {
            set name {}
            continue
        }
        foreach {key pattern} {
            type {^TYPE\s+(\w+)}
            width {^WIDTH\s+([-0-9.eE]+)\s*;}
            sheet {^RESISTANCE\s+RPERSQ\s+([-0-9.eE]+)}
            area {^CAPACITANCE\s+CPERSQDIST\s+([-0-9.eE]+)}
            edge {^EDGECAPACITANCE\s+([-0-9.eE]+)}
            cut {^RESISTANCE\s+([-0-9.eE]+)\s*;}
        } {
            if {[regexp $pattern $line -> value]} {
                dict set layers $name $key $value
            }
        }
    }

    set routing {}
    set cuts {}
    foreach name $order {
        set layer [dict get $layers $name]
        if {![dict exists $layer type]} {
            continue
        }
        if {[dict get $layer type] eq "ROUTING"} {
            foreach key {width sheet area edge} {
                if {![dict exists $layer $key]} {
                    error "technology LEF layer $name has no $key value"
                }
                reference_number [dict get $layer $key] "$key of $name"
            }
            set width [dict get $layer width]
            dict set routing $name [dict create width $width \
                sheet_resistance [expr {[dict get $layer sheet] / $width / 1000.0}] \
                capacitance [expr {[dict get $layer area] * $width + 2 * [dict get $layer edge]}]]
        } elseif {[dict get $layer type] eq "CUT" && [dict exists $layer cut]} {
            dict set cuts $name [expr {[reference_number [dict get $layer cut] "resistance of $name"] / 1000.0}]
        }
    }
    if {![dict size $routing] || ![dict size $cuts]} {
        error "no routing or cut layers in $path"
    }
    return [dict create routing $routing cuts $cuts]
}

# openrcx rules: routing layer N of the rules is the LEF's Nth, and its RESOVER tables give the
# resistance of a wire at the table's width by spacing, in ohm per nm, which is the same number in
# kohm per um. A layer takes its largest value, and the tables must be at the LEF's minimum width.
proc reference_rcx {path routing} {
    set lines [split [reference_read $path] "\n"]
    if {![regexp -line {^LayerCount\s+(\d+)} [join $lines "\n"] -> count] || $count != [dict size $routing]} {
        error "openrcx rules $path give no layer count of [dict size $routing]"
    }
    set values [dict create]
    set widths [dict create]
    set index 0
    set total [llength $lines]
    while {$index < $total} {
        set line [string trim [lindex $lines $index]]
        incr index
        if {![regexp {^Metal\s+(\d+)\s+RESOVER\s+\d+$} $line -> level]} {
            continue
        }
        set header [string trim [lindex $lines $index]]
        incr index
        if {![regexp {^DIST\s+count\s+(\d+)\s+width\s+(\S+)$} $header -> rows width]} {
            error "unparsed openrcx table header '$header' of layer $level"
        }
        for {set row 0} {$row < $rows} {incr row} {
            set entry [string trim [lindex $lines $index]]
            incr index
            if {[llength $entry] != 4} {
                error "unparsed openrcx RESOVER row '$entry' of layer $level"
            }
            set value [reference_number [lindex $entry 3] "RESOVER value of layer $level"]
            dict lappend values $level $value
            dict lappend widths $level [reference_number $width "RESOVER width of layer $level"]
        }
    }

    set resistance [dict create]
    set level 0
    dict for {name layer} $routing {
        incr level
        if {![dict exists $values $level]} {
            error "openrcx rules $path hold no RESOVER value for layer $level ($name)"
        }
        foreach width [lsort -unique -real [dict get $widths $level]] {
            if {abs($width - [dict get $layer width]) > 1e-6} {
                error "openrcx RESOVER table of $name is at width $width, the LEF's minimum is [dict get $layer width]"
            }
        }
        dict set resistance $name [tcl::mathfunc::max {*}[dict get $values $level]]
    }
    return $resistance
}

# floors of the installed kit: layers {name {resistance capacitance}} and vias {name resistance}
proc reference_floors {kit_root} {
    set lef [reference_lef [file join $kit_root libs.ref sg13g2_stdcell lef sg13g2_tech.lef]]
    set routing [dict get $lef routing]
    set rcx [reference_rcx [file join $kit_root libs.tech librelane openrcx IHP_rcx_patterns.rules] $routing]
    set layers [dict create]
    dict for {name layer} $routing {
        dict set layers $name [list [dict get $rcx $name] [dict get $layer capacitance]]
    }
    return [dict create layers $layers vias [dict get $lef cuts]]
}

# a value raised to its floor, and whether it was raised. The comparison leaves out the last bits of
# the floor's arithmetic, so that a value already written at the floor is not raised again.
proc reference_raise {value floor format} {
    if {$value < $floor * (1 - 1e-9)} {
        return [list [format $format $floor] 1]
    }
    return [list $value 0]
}
