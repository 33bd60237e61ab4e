yosys -import

set block $::env(BLOCK)
set out_dir $::env(BUILD_DIR)
source flow/tech/sg13g2.tcl
source flow/$block/setup.tcl

# libraries
set liberty [file join $tech_liberty_dir sg13g2_stdcell_[dict get $tech_corners slow].lib]
read_liberty -lib $liberty
foreach macro $synth_macros {
    read_liberty -lib [file join $tech_sram_dir lib ${macro}_[dict get $tech_sram_corners slow].lib]
}

# design
foreach file [lsort [glob $::env(RTL_DIR)/*.v]] {
    read_verilog -defer $file
}
hierarchy -check -top $block {*}$synth_parameters
foreach module $synth_hardened_blocks {
    blackbox $module
}
hierarchy -check -top $block

# coarse, with the module boundaries kept so that cells count per module
synth -top $block -run :fine -booth

# helper arithmetic goes into the unit that uses it, so that each unit is mapped as a whole
setattr -mod -set keep_hierarchy 1 *
foreach module $synth_flatten_modules {
    setattr -mod -unset keep_hierarchy $module "*\\$module\\*"
}
flatten
opt -purge
synth -top $block -run fine:check -noabc -extra-map +/choices/kogge-stone.v
renames -wire

# registers and logic
set dont_use_args {}
foreach cell [concat $tech_dont_use $tech_hold_buffers] {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero

set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load"
close $handle

# the loop and edge modules take a delay-driven script, and the rest keeps abc's own script,
# which gives far fewer cells here
set abc_args [list -liberty $liberty -constr $constraints -D [expr {int($synth_period_ns * 1000)}] {*}$dont_use_args]
if {[llength $synth_fast_modules]} {
    set fast_modules {}
    foreach module $synth_fast_modules {
        lappend fast_modules $module "*\\$module\\*"
    }
    select -set fast {*}$fast_modules
    abc {*}$abc_args -script [file normalize flow/lib/abc.script] @fast
    abc {*}$abc_args A:* @fast %d
    select -clear
} else {
    abc {*}$abc_args
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech_tie_high -locell {*}$tech_tie_low
insbuf -buf {*}$tech_min_buffer

# reports
tee -o [file join $out_dir synth_check.txt] check -mapped
tee -o [file join $out_dir synth_stat.txt] stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir synth.v]
