source flow/lib/common.tcl

load_stage $::env(EXTRACT_STAGE) {slow}

# openrcx with the kit's pattern rules, which hold a nominal corner only
set rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set stem [file join $build_dir $::env(EXTRACT_STAGE)]
write_spef $stem.spef

# the slow and fast corners take the nominal capacitance 12% higher and 12% lower, as the
# sign-off's extraction does with these rules. adjust_rc scales the extracted values and does not
# compound, so each corner takes its factor against nominal.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef

# releases 1.0 to 1.2 divided the fast factor by the slow one and so were built on 0.786 of
# nominal; an extraction that feeds one of their stages keeps that factor, so that the stage
# rebuilds byte for byte
if {$::env(EXTRACT_FAST) eq "released"} {
    set fast_factor [expr {0.88 / 1.12}]
} elseif {$::env(EXTRACT_FAST) eq "corrected"} {
    set fast_factor 0.88
} else {
    error "EXTRACT_FAST is $::env(EXTRACT_FAST), expected released or corrected"
}
adjust_rc -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef ${stem}_fast.spef
