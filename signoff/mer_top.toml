include = "signoff/mer_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mer_top/synth.v"
odb = "build/mer_top/final.odb"
gds = "build/mer_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "mer_part"
lef = "build/mer_part/views/mer_part.lef"
gds = "build/mer_part/final.gds"
lib = { slow = "build/mer_part/views/mer_part_slow.lib", typical = "build/mer_part/views/mer_part_typ.lib", fast = "build/mer_part/views/mer_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mer_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mer_top.shift.sdc"]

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

# drivers and loads of every port, and the shift mode's budgets, which follow the functional ones
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan ports: a fifth of the chain clock's period outside the die
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.5]
