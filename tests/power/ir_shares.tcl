source flow/lib/common.tcl

set work_dir $::env(IR_DIR)
file mkdir $work_dir
set level_limit 1.5
set sum_limit 3.0
set spef_file [file join $build_dir final.spef]
foreach needed [list [stage_db final] $spef_file] {
    if {![file exists $needed]} {
        error "no $needed (make final and make extract EXTRACT_STAGE=final BLOCK=$block)"
    }
}

# the workload's activity comes from this level's sign-off run, which must have been run on this database
set signoff_dir [expr {[info exists ::env(IR_SIGNOFF_DIR)] ? $::env(IR_SIGNOFF_DIR) : [file join build signoff $block]}]
set activity_file [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : [file join $signoff_dir activity activity.tcl]}]
set signoff_report [file join $signoff_dir report.json]
foreach needed [list $activity_file $signoff_report] {
    if {![file exists $needed]} {
        error "no $needed, the sign-off run of $block that the workload's activity comes from"
    }
}
set handle [open $signoff_report]
set signoff_text [read $handle]
close $handle
if {![regexp {"top":\s*"([^"]+)"} $signoff_text -> signoff_top] || $signoff_top ne $block} {
    error "$signoff_report is not a sign-off run of $block"
}
set odb_checksum [lindex [exec sha256sum [stage_db final]] 0]
if {![regexp "\"[stage_db final]\":\\s*\"(\[0-9a-f\]+)\"" $signoff_text -> signoff_checksum]} {
    error "the inputs of $signoff_report do not name [stage_db final]"
}
if {$signoff_checksum ne $odb_checksum} {
    error "$signoff_report was run on [stage_db final] with sha256 $signoff_checksum, the database in hand has $odb_checksum"
}
set netlist_checksum [lindex [exec sha256sum [file join $build_dir final.v]] 0]
set signoff_netlist [file join $signoff_dir layout final.v]
if {![file exists $signoff_netlist] || [lindex [exec sha256sum $signoff_netlist] 0] ne $netlist_checksum} {
    error "the netlist $signoff_netlist of the sign-off run differs from [file join $build_dir final.v]"
}
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $signoff_text -> signoff_power_mw]} {
    error "no power_mw in $signoff_report"
}

# the partition's power under each activity, from its own report
set part_power [dict create workload 0.0 default 0.0]
if {[llength $block_hardened]} {
    set part_report [expr {[info exists ::env(IR_PART_REPORT)] ? $::env(IR_PART_REPORT)
        : [file join build $block_hardened reports ir_shares.txt]}]
    if {![file exists $part_report]} {
        error "no $part_report, run the partition's step first"
    }
    set handle [open $part_report]
    set part_text [read $handle]
    close $handle
    foreach mode {workload default} {
        if {![regexp -line "^power $mode (\\S+) W" $part_text -> watts]} {
            error "no $mode power line in $part_report"
        }
        dict set part_power $mode $watts
    }
}

# each activity is analyzed in an OpenROAD session of its own, since the timer keeps what a pass
# leaves in it: the workload's annotation, the constraints with their clocks, and the default input
# activity, which OpenSTA fixes at the first power query of a session
set passes [expr {[info exists ::env(IR_PASSES)] ? $::env(IR_PASSES) : {workload default}}]
if {[lsort $passes] ne {default workload}} {
    error "IR_PASSES is $passes, not the workload and default passes in some order"
}
set pass_script [file join [file dirname [info script]] ir_pass.tcl]
set ::env(IR_ACTIVITY) $activity_file
set pass_results [dict create]
foreach mode $passes {
    set result_file [file join $work_dir ${block}_$mode.result]
    file delete $result_file
    set ::env(IR_PASS) $mode
    set ::env(IR_RESULT) $result_file
    set ::env(IR_PART_POWER) [dict get $part_power $mode]
    flush stdout
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads [ord::thread_count] $pass_script \
            >@ stdout 2>@ stderr} message]} {
        error "the $mode pass of $block failed: $message"
    }
    if {![file exists $result_file]} {
        error "the $mode pass of $block wrote no $result_file"
    }
    set handle [open $result_file]
    dict set pass_results $mode [read $handle]
    close $handle
}
set supply [dict get $pass_results workload supply]
set partitions [dict get $pass_results workload partitions]

# report per rail, the worst feed pattern counting
set report [report_file [expr {[info exists ::env(IR_REPORT)] ? $::env(IR_REPORT) : "ir_shares.txt"}]]
set out [open $report w]
proc say {text} {
    puts $::out $text
    puts $text
}
say "static IR drop of $block, final database, typical corner, supply $supply V"
say "resistance: the kit LEF's sheet and cut resistance, put back in place of any wire estimate the database holds"
foreach note [dict get $pass_results workload notes] {
    say "activity: $note"
}
say "activity: the sign-off run $signoff_dir was run on [stage_db final] with sha256 $odb_checksum and on its netlist"
foreach note [dict get $pass_results default notes] {
    say "activity: $note"
}
say "activity: each activity analyzed in an OpenROAD session of its own, in the order [join $passes {, }]"
foreach mode {workload default} {
    set power [dict get $pass_results $mode power]
    say [format "power %s %.4e W (report_power on %s: internal %s, switching %s, leakage %s)" $mode \
        [dict get $power total] $spef_file [dict get $power internal] [dict get $power switching] [dict get $power leakage]]
}
say [format "power in the sign-off run's report: %.4e W" [expr {$signoff_power_mw / 1000.0}]]
if {[llength $block_hardened]} {
    say [format "partitions: %s, each drawing %.4e W with the workload's activity and %.4e W with the default, from the partition's report" \
        [join $partitions {, }] [dict get $part_power workload] [dict get $part_power default]]
}
say ""
say [format "%-4s %-8s %-56s %11s %10s %8s  %s" rail activity sources "grid power" "drop (mV)" "drop %" "worst cell pin"]
set worst [dict create]
foreach mode {workload default} {
    dict set worst $mode [dict create VDD 0.0 VSS 0.0]
    foreach result [dict get $pass_results $mode rails] {
        lassign $result net_name source grid_power drop percent worst_pin
        say [format "%-4s %-8s %-56s %11.4e %10.3f %8.3f  %s" $net_name $mode $source $grid_power [expr {1000 * $drop}] \
            $percent $worst_pin]
        dict set worst $mode $net_name [expr {max([dict get $worst $mode $net_name], $percent)}]
    }
}
say ""

# the workload's figures are judged, the default's are reported beside them
set failed 0
dict for {net_name percent} [dict get $worst workload] {
    set verdict [expr {$percent <= $level_limit ? "within" : "over"}]
    if {$percent > $level_limit} {
        set failed 1
    }
    say [format "level %s %s worst %.3f%%, %s the level's %.1f%%" $block $net_name $percent $verdict $level_limit]
}
dict for {net_name percent} [dict get $worst default] {
    say [format "default activity, level %s %s worst %.3f%%, not judged" $block $net_name $percent]
}

# the partition's drop adds to the top's at the partition's pins
if {[llength $block_hardened]} {
    foreach net_name {VDD VSS} {
        if {![regexp -line "^level $block_hardened $net_name worst (\\S+)%" $part_text -> part_percent]
            || ![regexp -line "^default activity, level $block_hardened $net_name worst (\\S+)%" $part_text -> part_default]} {
            error "no $net_name lines in $part_report"
        }
        set sum [expr {$part_percent + [dict get $worst workload $net_name]}]
        set verdict [expr {$sum <= $sum_limit ? "within" : "over"}]
        if {$sum > $sum_limit} {
            set failed 1
        }
        say [format "sum %s: %s %.3f%% + %s %.3f%% = %.3f%%, %s %.1f%%" $net_name $block_hardened $part_percent \
            $block [dict get $worst workload $net_name] $sum $verdict $sum_limit]
        say [format "default activity, sum %s: %s %.3f%% + %s %.3f%% = %.3f%%, not judged" $net_name $block_hardened \
            $part_default $block [dict get $worst default $net_name] [expr {$part_default + [dict get $worst default $net_name]}]]
    }
}

if {$failed} {
    say "ir-shares $block: FAIL"
    close $out
    exit 1
}
say "ir-shares $block: PASS"
close $out
