include = "signoff/mer_top.limits.toml"
name = "mer_top-decks"
design = "design.json"

# the kit's extra rule decks, which the top's own configuration leaves out as a release run does
# above 10,000 cells; run with --only drc, since the two slowest decks take hours on the top's GDS
patience = 40

macro = [
    { name = "mer_part", lef = "build/mer_part/views/mer_part.lef", gds = "build/mer_part/final.gds" },
    { name = "RM_IHPSG13_1P_256x64_c2_bm_bist" },
    { name = "RM_IHPSG13_1P_256x32_c2_bm_bist" },
    { name = "RM_IHPSG13_1P_256x16_c2_bm_bist" },
]

[files]
synth = "build/mer_top/synth.v"
odb = "build/mer_top/final.odb"
gds = "build/mer_top/final.gds"

[decks]
extra_rules = true
