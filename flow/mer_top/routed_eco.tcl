# flat setup margin of the buffers' sizing. On r15 the first version of the edits sized three
# buffers on the path that missed by 0.004 ns, and the round moved a neighbouring path, 0.018 ns
# above zero, to 0.010 ns short: every path within 0.02 ns is mended.
set routed_eco_setup_margin 0.02

# OpenROAD's antenna check leaves each gate's Metal1 out of the cumulative ratio, and it read the
# memory input of r15 that the kit's deck put at 204.4 at 180.2. Three nets of r15 that it passed
# stood at 200.5 to 204.4 against 200 on the kit's deck, so every net within 15% of a cumulative
# limit gets a diode.
set routed_eco_antenna_margin 15
