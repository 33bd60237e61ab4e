include = "signoff/mer_part.limits.toml"
design = "designs/mer_part.json"

[files]
synth = "build/mer_part/synth.v"
odb = "build/mer_part/final.odb"
gds = "build/mer_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's report buffers, in the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# port budgets derived from the top's (integration notes)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_data*"
input_ns = [0.0, 2.9]

[[timing.port]]
name = "shot_*"
input_ns = [0.4, 2.2]

[[timing.port]]
name = "rpt_ready"
input_ns = [0.4, 2.2]

[[timing.port]]
name = "rpt_valid"
output_ns = [0.2, 1.9]

[[timing.port]]
name = "rpt_data*"
output_ns = [0.2, 1.9]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.4, 2.2]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.2, 1.9]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.25, 3.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.25, 9.7]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 9.7]
