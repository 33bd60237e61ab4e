# the flow redoes a stage when its inputs' content changes, so a file's date says nothing about
# where it came from: a stage's input list holds the checksum of each file that it was made from
proc made_from {inputs path} {
    if {![file exists $inputs] || ![file exists $path]} {
        return 0
    }
    set checksum [lindex [exec md5sum $path] 0]
    set handle [open $inputs]
    set text [read $handle]
    close $handle
    return [expr {[string first "$checksum  $path" $text] >= 0}]
}
