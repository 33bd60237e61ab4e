# every list below is the kit's own, narrowed, and nothing is added that the kit does not ship

set output [lindex $argv 0]
set kit ihp-sg13g2
set kit_root [file join $::env(PDK_ROOT) $kit]
set librelane [file join $kit_root libs.tech librelane]
set cells_dir [file join $kit_root libs.ref sg13g2_stdcell]

proc read_lines {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    close $handle
    return $lines
}

# kit settings, read in a scratch interpreter so that they leave our env alone
set kit_interp [interp create]
$kit_interp eval [list array set ::env [list PDK_ROOT $::env(PDK_ROOT) PDK $kit STD_CELL_LIBRARY sg13g2_stdcell]]
$kit_interp eval [list source [file join $librelane config.tcl]]
$kit_interp eval [list source [file join $librelane sg13g2_stdcell config.tcl]]
proc kit {name} {
    return [$::kit_interp eval [list set ::env($name)]]
}

# liberty cell names
set liberty [file join $cells_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
set handle [open $liberty]
set library_cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]]
close $handle
set cells {}
foreach {match name} $library_cells {
    lappend cells $name
}
proc matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach cell $::cells {
            if {[string match $pattern $cell] && $cell ni $found} {
                lappend found $cell
            }
        }
    }
    return [lsort $found]
}

# io cells, so that a library read by mistake cannot lend its pads as buffers
set io_liberty [file join $kit_root libs.ref sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
set handle [open $io_liberty]
set io_cells {}
foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
    lappend io_cells $name
}
close $handle

# don't use
set kit_excluded [lsort -unique [concat \
    [read_lines [file join $librelane sg13g2_stdcell pnr_exclude.cells]] \
    [read_lines [file join $librelane sg13g2_stdcell synth_exclude.cells]]]]
set tristate [matching [kit TRISTATE_CELLS]]
set diode [lindex [split [kit DIODE_CELL] /] 0]
set fill [matching [kit FILL_CELLS]]
set decap [matching [kit DECAP_CELLS]]
set hold_buffers [matching sg13g2_dlygate*]
set dont_use [lsort -unique [concat $kit_excluded $tristate $diode $fill $decap $io_cells]]

# clock tree
set clock_buffers [kit CTS_CLK_BUFFERS]
set clock_root [kit CTS_ROOT_BUFFER]
set clock_inverters {}
foreach buffer $clock_buffers {
    regsub {_buf_} $buffer {_inv_} inverter
    if {$inverter in $cells} {
        lappend clock_inverters $inverter
    }
}

# layer rc, the kit's fit raised to the floors in flow/tech/reference.tcl. Its Metal1 capacitance of
# 1e-10 and its via resistances, a tenth of the technology LEF's, would let the estimate read fast,
# and the layers that it leaves out take the floors rather than no RC at all.
source [file join [file dirname [info script]] reference.tcl]
set floors [reference_floors $kit_root]
set fit [dict get [kit LAYERS_RC] *]
set layer_rc {}
dict for {layer floor} [dict get $floors layers] {
    lassign $floor floor_resistance floor_capacitance
    set resistance [format %.5e $floor_resistance]
    set capacitance [format %.5e $floor_capacitance]
    if {[dict exists $fit $layer]} {
        set resistance [dict get $fit $layer res]
        set capacitance [dict get $fit $layer cap]
    }
    lappend layer_rc $layer [lindex [reference_raise $resistance $floor_resistance %.5e] 0] \
        [lindex [reference_raise $capacitance $floor_capacitance %.5e] 0]
}
set via_rc {}
dict for {via values} [dict get [kit VIAS_R] *] {
    if {![dict exists $floors vias $via]} {
        error "the technology LEF gives no resistance for via $via"
    }
    lappend via_rc $via [lindex [reference_raise [dict get $values res] [dict get $floors vias $via] %.4e] 0]
}

# tracks: offset and pitch in x, then in y
set tracks [dict create]
foreach line [read_lines [file join $librelane sg13g2_stdcell tracks.info]] {
    lassign $line layer axis offset pitch
    if {[llength $line] != 4 || ![string is double -strict $offset] || ![string is double -strict $pitch]} {
        error "unparsed line of the kit's tracks.info: $line"
    }
    dict lappend tracks $layer $offset $pitch
}

# corners, from the kit's timing corners and the memories' liberty names
set corners {}
set sram_corners {}
foreach kind {slow typ fast} {
    set found [lsearch -all -inline -glob [kit STA_CORNERS] nom_${kind}_*]
    if {[llength $found] != 1} {
        error "the kit names [llength $found] nominal $kind corners: $found"
    }
    lappend corners $kind [string range [lindex $found 0] 4 end]

    set suffixes {}
    foreach path [glob -nocomplain [file join $kit_root libs.ref sg13g2_sram lib *_${kind}_*.lib]] {
        if {[regexp "_(${kind}_\[^_\]+_\[^_\]+)\\.lib\$" [file tail $path] -> suffix]} {
            lappend suffixes $suffix
        }
    }
    set suffixes [lsort -unique $suffixes]
    if {[llength $suffixes] != 1} {
        error "the memories' $kind liberty files name [llength $suffixes] corners: $suffixes"
    }
    lappend sram_corners $kind [lindex $suffixes 0]
}

set out [open $output w]
proc emit {name value} {
    puts $::out [list set $name $value]
}
proc emit_path {name args} {
    puts $::out "set $name \[file join \$::env(PDK_ROOT) $::kit [join $args]\]"
}

puts $out "# generated by flow/tech/generate.tcl from the installed $kit kit; make tech rewrites it"
puts $out ""
emit tech_site [kit PLACE_SITE]
emit tech_site_width [kit PLACE_SITE_WIDTH]
emit tech_row_height [kit PLACE_SITE_HEIGHT]
emit_path tech_lef libs.ref sg13g2_stdcell lef sg13g2_tech.lef
emit_path tech_cell_lef libs.ref sg13g2_stdcell lef sg13g2_stdcell.lef
emit_path tech_liberty_dir libs.ref sg13g2_stdcell lib
emit_path tech_sram_dir libs.ref sg13g2_sram
emit tech_corners $corners
emit tech_sram_corners $sram_corners
puts $out ""
emit tech_dont_use $dont_use
emit tech_hold_buffers $hold_buffers
emit tech_clock_buffers $clock_buffers
emit tech_clock_root_buffer $clock_root
emit tech_clock_inverters $clock_inverters
emit tech_tie_high [kit SYNTH_TIEHI_PORT]
emit tech_tie_low [kit SYNTH_TIELO_PORT]
emit tech_min_buffer [kit SYNTH_MIN_BUF_PORT]
emit tech_diode [kit DIODE_CELL]
emit tech_fill_cells $fill
emit tech_decap_cells $decap
puts $out ""
emit tech_tracks $tracks
emit tech_routing_layers [list [kit RT_MIN_LAYER] [kit RT_MAX_LAYER]]
emit tech_rail_layer [kit PDN_RAIL_LAYER]
emit tech_rail_width [kit PDN_RAIL_WIDTH]
puts $out ""
puts $out "# placement and global-route estimate, with no value below the floors of flow/tech/reference.tcl,"
puts $out "# to be correlated against openrcx on the routed partition"
emit tech_layer_rc $layer_rc
emit tech_via_rc $via_rc
close $out
