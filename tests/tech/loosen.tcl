# a loosened copy of the set-up: a cell that the kit excludes joins a used list, and one level's
# capacitance on one layer and resistance on another drop by a fifth, and one via's resistance to
# a tenth, as the kit's LibreLane list gives it
lassign $argv setup_in setup_out correlated_in correlated_out list cell level layer wire via

proc rewrite {from to pattern change} {
    set handle [open $from]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    set changed 0
    set out [open $to w]
    foreach line $lines {
        if {[string match $pattern $line]} {
            set line [apply $change $line]
            incr changed
        }
        puts $out $line
    }
    close $out
    if {$changed != 1} {
        error "$changed lines of $from match $pattern"
    }
}

# added cell
rewrite $setup_in $setup_out "set $list *" [list {line} [string map [list CELL $cell] {
    return [list set [lindex $line 1] [concat [lindex $line 2] CELL]]
}]]

# lowered capacitance and wire resistance
rewrite $correlated_in $correlated_out "dict set tech_rc_levels $level layers *" [list {line} [string map [list LAYER $layer WIRE $wire] {
    set values {}
    foreach {name resistance capacitance} [lindex $line 5] {
        if {$name eq "LAYER"} {
            set capacitance [format %.5e [expr {$capacitance * 0.8}]]
        }
        if {$name eq "WIRE"} {
            set resistance [format %.5e [expr {$resistance * 0.8}]]
        }
        lappend values $name $resistance $capacitance
    }
    return [list {*}[lrange $line 0 4] $values]
}]]

# lowered via resistance
rewrite $correlated_out $correlated_out "dict set tech_rc_levels $level vias *" [list {line} [string map [list VIA $via] {
    set values {}
    foreach {name resistance} [lindex $line 5] {
        if {$name eq "VIA"} {
            set resistance [format %.4e [expr {$resistance * 0.1}]]
        }
        lappend values $name $resistance
    }
    return [list {*}[lrange $line 0 4] $values]
}]]
