# a loosened copy of the set-up: a cell that the kit excludes joins a used list, and one level's
# capacitance on one layer drops by a fifth
lassign $argv setup_in setup_out correlated_in correlated_out list cell level layer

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

# lowered capacitance
rewrite $correlated_in $correlated_out "dict set tech_rc_levels $level layers *" [list {line} [string map [list LAYER $layer] {
    set values {}
    foreach {name resistance capacitance} [lindex $line 5] {
        if {$name eq "LAYER"} {
            set capacitance [format %.5e [expr {$capacitance * 0.8}]]
        }
        lappend values $name $resistance $capacitance
    }
    return [list {*}[lrange $line 0 4] $values]
}]]
