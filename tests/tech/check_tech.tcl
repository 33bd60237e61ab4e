# the technology set-up against the installed kit: it may remove cells and tighten values, never add
# or loosen. The kit's intent is read from its LibreLane configuration and cell lists and from the
# OpenROAD flow platform configuration. Where the kit states a value twice, the reference is the
# statement that sign-off judges with: the kit's tracks.info for tracks, the openrcx rules for wire
# resistance and the technology LEF for via resistance, which the extraction takes from there.
# Capacitance is held to the LEF at minimum width, since the rules give it only by neighbour.

lassign $argv setup_file correlated_file report_file
set kit_root [file join $::env(PDK_ROOT) ihp-sg13g2]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set librelane [file join $kit_root libs.tech librelane]
set failed 0
set report [open $report_file w]

proc say {line} {
    puts $line
    puts $::report $line
}
proc item {passed line} {
    if {!$passed} {
        set ::failed 1
    }
    say "$line: [expr {$passed ? {PASS} : {FAIL}}]"
    return $passed
}
proc finish {} {
    say "tech-check: [expr {$::failed ? {FAIL} : {PASS}}]"
    close $::report
    exit $::failed
}
proc read_text {path} {
    if {![item [file readable $path] "file $path"]} {
        finish
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
proc missing {names known} {
    set absent {}
    foreach name $names {
        if {$name ni $known} {
            lappend absent $name
        }
    }
    return $absent
}

# the set-up and the correlated levels
read_text $setup_file
set regenerated [file join [file dirname $report_file] regenerated_sg13g2.tcl]
file delete $regenerated
set generated [expr {![catch {exec tclsh flow/tech/generate.tcl $regenerated} message]}]
if {$generated} {
    set same [expr {[read_text $regenerated] eq [read_text $setup_file]}]
} else {
    say $message
    set same 0
}
item $same "set-up regenerated from the kit by flow/tech/generate.tcl matches $setup_file"
set setup [interp create]
$setup eval [list array set ::env [array get ::env]]
if {[catch {$setup eval [list source $setup_file]} message]} {
    item 0 "parse $setup_file ($message)"
    finish
}
set names {tech_corners tech_dont_use tech_hold_buffers tech_clock_buffers tech_clock_root_buffer
    tech_clock_inverters tech_tie_high tech_tie_low tech_min_buffer tech_diode tech_fill_cells
    tech_decap_cells tech_tracks tech_routing_layers tech_rail_layer tech_layer_rc tech_via_rc
    tech_liberty_dir tech_lef tech_cell_lef}
foreach name $names {
    if {![item [$setup eval [list info exists $name]] "setting $name in $setup_file"]} {
        finish
    }
    set $name [$setup eval [list set $name]]
}
interp delete $setup

read_text $correlated_file
set held [interp create]
$held eval {set block {}}
if {[catch {$held eval [list source $correlated_file]} message] || ![$held eval {info exists tech_rc_levels}]} {
    item 0 "parse $correlated_file"
    finish
}
set levels [$held eval {set tech_rc_levels}]
interp delete $held
item [expr {[dict size $levels] > 0}] "levels in $correlated_file: [dict keys $levels]"

# kit settings, read in a scratch interpreter as the generator reads them
set kit_interp [interp create]
$kit_interp eval [list array set ::env [list PDK_ROOT $::env(PDK_ROOT) PDK ihp-sg13g2 STD_CELL_LIBRARY sg13g2_stdcell]]
foreach path [list [file join $librelane config.tcl] [file join $librelane sg13g2_stdcell config.tcl]] {
    read_text $path
    $kit_interp eval [list source $path]
}
proc kit {name} {
    return [$::kit_interp eval [list set ::env($name)]]
}

# liberty cells and pins, a corner at a time
proc liberty_cells {text} {
    set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?\w+"?\s*\)} $text]
    set cells [dict create]
    set count [llength $starts]
    for {set index 0} {$index < $count} {incr index} {
        set from [lindex $starts $index 0]
        set to [expr {$index + 1 < $count ? [lindex $starts [expr {$index + 1}] 0] - 1 : [string length $text]}]
        set block [string range $text $from $to]
        regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $block -> name
        set pins {}
        foreach {match pin} [regexp -all -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)} $block] {
            lappend pins $pin
        }
        dict set cells $name $pins
    }
    return $cells
}

# the flow reads kohm and pF from the liberty, so every value below is kohm or pF per um
set liberty_pins {}
set first_corner 1
foreach {corner name} $tech_corners {
    set path [file join $tech_liberty_dir sg13g2_stdcell_$name.lib]
    set text [read_text $path]
    set cells [liberty_cells $text]
    item [expr {[regexp {pulling_resistance_unit\s*:\s*"1kohm"} $text] && [regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]}] \
        "units of $corner liberty are kohm and pF"
    if {$first_corner} {
        set liberty_pins $cells
        set first_corner 0
    } else {
        foreach name [dict keys $liberty_pins] {
            if {![dict exists $cells $name]} {
                dict unset liberty_pins $name
            }
        }
    }
}
set io_liberty [liberty_cells [read_text [file join $kit_root libs.ref sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]]]

proc lef_macros {path} {
    set macros {}
    foreach {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_text $path]] {
        lappend macros $name
    }
    return $macros
}
set cell_macros [lef_macros $tech_cell_lef]
set io_macros [lef_macros [file join $kit_root libs.ref sg13g2_io lef sg13g2_io.lef]]
set library_cells [lsort [dict keys $liberty_pins]]
set io_cells [lsort [dict keys $io_liberty]]

# every cell named exists in the kit's liberty and LEF
proc cells_exist {name cells} {
    set absent [missing $cells [concat $::library_cells $::io_cells]]
    set unplaced [missing $cells [concat $::cell_macros $::io_macros]]
    set detail [expr {[llength $absent] || [llength $unplaced] ? ", not in liberty {$absent}, not in LEF {$unplaced}" : ""}]
    item [expr {[llength $cells] && ![llength $absent] && ![llength $unplaced]}] \
        "cells of $name ([llength $cells]) are in the kit's liberty and LEF$detail"
}
proc pins_exist {name cell pins} {
    set known [expr {[dict exists $::liberty_pins $cell] ? [dict get $::liberty_pins $cell] : {}}]
    item [expr {[llength $known] && ![llength [missing $pins $known]]}] "pins of $name $cell {$pins} are in the kit's liberty"
}
set used [dict create \
    tech_hold_buffers $tech_hold_buffers \
    tech_clock_buffers $tech_clock_buffers \
    tech_clock_root_buffer $tech_clock_root_buffer \
    tech_clock_inverters $tech_clock_inverters \
    tech_tie_high [lindex $tech_tie_high 0] \
    tech_tie_low [lindex $tech_tie_low 0] \
    tech_min_buffer [lindex $tech_min_buffer 0] \
    tech_diode [lindex [split $tech_diode /] 0] \
    tech_fill_cells $tech_fill_cells \
    tech_decap_cells $tech_decap_cells]
cells_exist tech_dont_use $tech_dont_use
dict for {name cells} $used {
    cells_exist $name $cells
}
pins_exist tech_tie_high [lindex $tech_tie_high 0] [lrange $tech_tie_high 1 end]
pins_exist tech_tie_low [lindex $tech_tie_low 0] [lrange $tech_tie_low 1 end]
pins_exist tech_min_buffer [lindex $tech_min_buffer 0] [lrange $tech_min_buffer 1 end]
pins_exist tech_diode {*}[split $tech_diode /]

# the kit's own lists
proc read_cells {path} {
    set cells {}
    foreach line [split [read_text $path] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend cells $line
        }
    }
    return $cells
}
proc platform_setting {text name} {
    set joined [string map [list "\\\n" " "] $text]
    set value {}
    foreach line [split $joined "\n"] {
        if {[regexp "^\\s*export\\s+$name\\s*(\\+=|\\?=|:=|=)\\s*(.*)\$" $line -> operator words]} {
            set value [expr {$operator eq "+=" ? [concat $value $words] : $words}]
        }
    }
    if {![llength $value]} {
        item 0 "setting $name in the flow platform configuration"
    }
    return $value
}
proc matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach cell $::library_cells {
            if {[string match $pattern $cell] && $cell ni $found} {
                lappend found $cell
            }
        }
    }
    return $found
}
set platform_config [read_text [file join $platform config.mk]]
set kit_dont_use [dict create \
    "LibreLane pnr_exclude.cells" [read_cells [file join $librelane sg13g2_stdcell pnr_exclude.cells]] \
    "LibreLane synth_exclude.cells" [read_cells [file join $librelane sg13g2_stdcell synth_exclude.cells]] \
    "platform DONT_USE_CELLS" [platform_setting $platform_config DONT_USE_CELLS]]
set kit_excluded [lsort -unique [concat {*}[dict values $kit_dont_use]]]

# every kit don't-use cell is also the project's
dict for {source cells} $kit_dont_use {
    set absent [missing $cells $tech_dont_use]
    item [expr {[llength $cells] && ![llength $absent]}] "kit don't-use from $source ([llength $cells]) is in tech_dont_use[expr {[llength $absent] ? ", missing {$absent}" : ""}]"
}

# no used cell is one that the kit excludes
dict for {name cells} $used {
    set excluded {}
    foreach cell $cells {
        if {$cell in $kit_excluded} {
            lappend excluded $cell
        }
    }
    item [expr {![llength $excluded]}] "cells of $name are outside the kit's don't-use lists[expr {[llength $excluded] ? ", excluded {$excluded}" : ""}]"
}

# where the kit names the cells for a role, the project takes them from that list only.
# The kit names no hold buffers and no clock inverters, so those lists meet only the exclusions above.
set tie_high [platform_setting $platform_config TIEHI_CELL_AND_PORT]
set tie_low [platform_setting $platform_config TIELO_CELL_AND_PORT]
set min_buffer [platform_setting $platform_config MIN_BUF_CELL_AND_PORTS]
set roles [list \
    tech_clock_buffers $tech_clock_buffers [kit CTS_CLK_BUFFERS] "LibreLane CTS_CLK_BUFFERS" \
    tech_clock_root_buffer $tech_clock_root_buffer [kit CTS_ROOT_BUFFER] "LibreLane CTS_ROOT_BUFFER" \
    tech_tie_high [list $tech_tie_high] [list [kit SYNTH_TIEHI_PORT] $tie_high] "LibreLane SYNTH_TIEHI_PORT and platform TIEHI_CELL_AND_PORT" \
    tech_tie_low [list $tech_tie_low] [list [kit SYNTH_TIELO_PORT] $tie_low] "LibreLane SYNTH_TIELO_PORT and platform TIELO_CELL_AND_PORT" \
    tech_min_buffer [list $tech_min_buffer] [list [kit SYNTH_MIN_BUF_PORT] $min_buffer] "LibreLane SYNTH_MIN_BUF_PORT and platform MIN_BUF_CELL_AND_PORTS" \
    tech_diode $tech_diode [kit DIODE_CELL] "LibreLane DIODE_CELL" \
    tech_fill_cells $tech_fill_cells [matching [kit FILL_CELLS]] "LibreLane FILL_CELLS" \
    tech_decap_cells $tech_decap_cells [matching [kit DECAP_CELLS]] "LibreLane DECAP_CELLS"]
foreach {name cells kit_cells source} $roles {
    set outside [missing $cells $kit_cells]
    item [expr {[llength $kit_cells] && ![llength $outside]}] "cells of $name are in $source[expr {[llength $outside] ? ", outside {$outside}" : ""}]"
}

# technology LEF layers
set tech_layers [dict create]
set lef_order {}
set name {}
foreach line [split [read_text $tech_lef] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    # via definitions name their layers with a trailing semicolon
    if {$name eq "" && [regexp {^LAYER\s+([^\s;]+)$} $line -> name]} {
        dict set tech_layers $name [dict create]
        lappend lef_order $name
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
        area {^CAPACITANCE\s+CPERSQDIST\s+([-0-9.eE]+)}
        edge {^EDGECAPACITANCE\s+([-0-9.eE]+)}
        cut {^RESISTANCE\s+([-0-9.eE]+)\s*;}
    } {
        if {[regexp $pattern $line -> value]} {
            dict set tech_layers $name $key $value
        }
    }
}
set routing {}
set cuts {}
foreach name $lef_order {
    set layer [dict get $tech_layers $name]
    if {![dict exists $layer type]} {
        continue
    }
    if {[dict get $layer type] eq "ROUTING"} {
        set complete 1
        foreach key {width area edge} {
            if {![dict exists $layer $key] || ![string is double -strict [dict get $layer $key]]} {
                set complete 0
            }
        }
        if {[item $complete "technology LEF layer $name has width, area and edge values"]} {
            lappend routing $name
        }
    } elseif {[dict get $layer type] eq "CUT" && [dict exists $layer cut]} {
        if {[item [string is double -strict [dict get $layer cut]] "technology LEF via $name resistance [dict get $layer cut] ohm"]} {
            lappend cuts $name
        }
    }
}
item [expr {[llength $routing] == 7 && [llength $cuts] == 7}] "technology LEF routing layers {$routing} and cut layers {$cuts}"

# tracks against the kit's tracks.info, which LibreLane lays: on each axis the set-up's tracks must
# be a subset of the kit's, at a multiple of its pitch from a point of its grid. The LEF's single
# pitch is not judged, since the kit lays TopMetal1 at 2.28 um against the LEF's 3.28 um and Metal2
# and Metal4 at 0.42 um across their preferred direction.
set kit_tracks [dict create]
foreach line [split [read_text [file join $librelane sg13g2_stdcell tracks.info]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {[llength $line] == 4 && [lindex $line 1] in {X Y} \
        && [string is double -strict [lindex $line 2]] && [string is double -strict [lindex $line 3]] && [lindex $line 3] > 0} {
        dict set kit_tracks [lindex $line 0] [string tolower [lindex $line 1]] [lrange $line 2 3]
    } else {
        item 0 "kit tracks.info line '$line' unparsed"
    }
}
set epsilon 1e-6
proc multiple_of {value unit} {
    set ratio [expr {$value / $unit}]
    return [expr {abs($ratio - round($ratio)) < 1e-6}]
}
foreach name $routing {
    if {![item [expr {[dict exists $tech_tracks $name] && [llength [dict get $tech_tracks $name]] == 4}] "tracks of $name in tech_tracks"]} {
        continue
    }
    lassign [dict get $tech_tracks $name] x_offset x_pitch y_offset y_pitch
    foreach axis {x y} offset [list $x_offset $y_offset] pitch [list $x_pitch $y_pitch] {
        if {![dict exists $kit_tracks $name $axis]} {
            item 0 "tracks $name $axis, offset $offset pitch $pitch, no line in the kit's tracks.info"
            continue
        }
        lassign [dict get $kit_tracks $name $axis] kit_offset kit_pitch
        set passed [expr {[string is double -strict $offset] && [string is double -strict $pitch] \
            && $pitch >= $kit_pitch - $epsilon && [multiple_of $pitch $kit_pitch] \
            && $offset >= $kit_offset - $epsilon && [multiple_of [expr {$offset - $kit_offset}] $kit_pitch]}]
        item $passed "tracks $name $axis, offset $offset pitch $pitch, kit tracks.info offset $kit_offset pitch $kit_pitch"
    }
}
foreach name [concat $tech_routing_layers [list $tech_rail_layer]] {
    item [expr {$name in $routing}] "layer $name of the routing range and rails is a LEF routing layer"
}

# wire resistance of the openrcx rules that sign-off extracts with. Routing layer N of the rules is
# the LEF's Nth; its RESOVER tables give a wire's resistance by spacing in ohm per nm, the same
# number in kohm per um, and must be at the LEF's minimum width. A layer is held to its largest value.
set rules_file [file join $librelane openrcx IHP_rcx_patterns.rules]
set rules_lines [split [read_text $rules_file] "\n"]
set rules_values [dict create]
set rules_widths [dict create]
set rules_parsed [regexp -line {^LayerCount\s+(\d+)\s*$} [join $rules_lines "\n"] -> rules_count]
set line_count [llength $rules_lines]
for {set index 0} {$index < $line_count} {incr index} {
    if {![regexp {^\s*Metal\s+(\d+)\s+RESOVER\s+\d+\s*$} [lindex $rules_lines $index] -> level]} {
        continue
    }
    incr index
    if {![regexp {^\s*DIST\s+count\s+(\d+)\s+width\s+(\S+)\s*$} [lindex $rules_lines $index] -> rows width]} {
        set rules_parsed 0
        continue
    }
    for {set row 0} {$row < $rows} {incr row} {
        incr index
        set entry [string trim [lindex $rules_lines $index]]
        if {[llength $entry] == 4 && [string is double -strict [lindex $entry 3]] && [string is double -strict $width]} {
            dict lappend rules_values $level [lindex $entry 3]
            dict lappend rules_widths $level $width
        } else {
            set rules_parsed 0
        }
    }
}
item [expr {$rules_parsed && $rules_count == [llength $routing]}] \
    "openrcx rules $rules_file parsed, [expr {[info exists rules_count] ? $rules_count : {no}}] layers for the LEF's [llength $routing]"
set rcx_resistance [dict create]
set level 0
foreach name $routing {
    incr level
    set width [dict get $tech_layers $name width]
    if {![dict exists $rules_values $level]} {
        item 0 "openrcx RESOVER of $name (layer $level), no value"
        continue
    }
    set widths [lsort -unique -real [dict get $rules_widths $level]]
    set value [tcl::mathfunc::max {*}[dict get $rules_values $level]]
    if {[item [expr {[llength $widths] == 1 && abs([lindex $widths 0] - $width) < $epsilon && $value > 0}] \
        [format "openrcx RESOVER of %s (layer %d) %.5e kohm/um at width {%s}, LEF minimum width %s" $name $level $value $widths $width]]} {
        dict set rcx_resistance $name $value
    }
}

# layer and via RC in kohm and pF per um. The references give one value per layer, so the only
# allowance is for values written to six significant figures.
set rounding 1e-5
proc no_lower {label value reference source unit} {
    if {![string is double -strict $value]} {
        return [item 0 "$label $value unparsed"]
    }
    item [expr {$value >= $reference * (1 - $::rounding)}] \
        [format "%s %s %s, %s %.5e, ratio %.3f" $label $value $unit $source $reference [expr {$value / $reference}]]
}
proc check_rc {source layer_rc via_rc} {
    set layer_values [dict create]
    foreach {layer resistance capacitance} $layer_rc {
        dict set layer_values $layer [list $resistance $capacitance]
    }
    foreach name $::routing {
        set layer [dict get $::tech_layers $name]
        set width [dict get $layer width]
        set capacitance [expr {[dict get $layer area] * $width + 2 * [dict get $layer edge]}]
        if {![dict exists $layer_values $name]} {
            item 0 "rc $source $name, no value"
            continue
        }
        lassign [dict get $layer_values $name] value_resistance value_capacitance
        if {[dict exists $::rcx_resistance $name]} {
            no_lower "resistance $source $name" $value_resistance [dict get $::rcx_resistance $name] openrcx kohm/um
        } else {
            item 0 "resistance $source $name $value_resistance kohm/um, no openrcx reference"
        }
        no_lower "capacitance $source $name" $value_capacitance $capacitance LEF pF/um
    }
    set via_values [dict create {*}$via_rc]
    foreach name $::cuts {
        set resistance [expr {[dict get $::tech_layers $name cut] / 1000.0}]
        if {![dict exists $via_values $name]} {
            item 0 "via $source $name, no value"
            continue
        }
        no_lower "via resistance $source $name" [dict get $via_values $name] $resistance LEF kohm
    }
}
check_rc [file tail $setup_file] $tech_layer_rc $tech_via_rc
dict for {level values} $levels {
    if {[item [expr {[dict exists $values layers] && [dict exists $values vias]}] "level $level has layers and vias"]} {
        check_rc "$level" [dict get $values layers] [dict get $values vias]
    }
}

finish
