source $::env(RC_SKEWED_BASE)

# the correlated values with Metal3's capacitance cut by a fifth
set skewed {}
foreach {layer resistance capacitance} $tech_layer_rc {
    if {$layer eq "Metal3"} {
        set capacitance [expr {$capacitance * 0.8}]
    }
    lappend skewed $layer $resistance $capacitance
}
set tech_layer_rc $skewed
