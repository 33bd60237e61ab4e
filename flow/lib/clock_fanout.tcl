proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
}

proc clock_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# the tree builder can leave a buffer driving more leaf buffers than the fanout limit allows
# (16 on u_stream/out_clk in the top's first run, 16 on u_report_port/out_clk in the partition
# in r12): its loads are split by position into groups, each behind a copy of that buffer at the
# group's centre
proc split_clock_fanout {limit} {
    set db_block [ord::get_db_block]
    foreach inst [$db_block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [buffer_pin $inst OUTPUT]
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach member $members {
                lassign [[lindex $member 1] getAvgXY] -> load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set copy [odb::dbInst_create $db_block [$inst getMaster] [$inst getName]_split_$group]
            $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $copy setPlacementStatus PLACED
            [buffer_pin $copy INPUT] connect $net
            set group_net [clock_net [$net getName]_split_$group]
            [buffer_pin $copy OUTPUT] connect $group_net
            foreach member $members {
                [lindex $member 1] disconnect
                [lindex $member 1] connect $group_net
            }
        }
        utl::report "[$net getName]: [llength $loads] loads split into $groups groups"
    }
}
