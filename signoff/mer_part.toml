include = "signoff/mer_part.limits.toml"
design = "designs/mer_part.json"

[files]
synth = "build/mer_part/synth.v"
odb = "build/mer_part/final.odb"
gds = "build/mer_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mer_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mer_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"
