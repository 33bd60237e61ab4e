include = "signoff/mer8_part.limits.toml"
design = "designs/mer8_part.json"

[files]
synth = "build/mer8_part/synth.v"
odb = "build/mer8_part/final.odb"
gds = "build/mer8_part/final.gds"

# every corner reads the kit's standard-cell Liberty, the files that the flow, the partition's
# views and flat timing read, in place of sign-off's own copy of an earlier revision
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's report buffers, in the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mer8_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mer8_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# the partition sends its local channel in bit 59 and zeros in bits 61:60, which the top replaces
[[allow]]
what = "constant_output"
names = ["rpt_data[60]", "rpt_data[61]"]
reason = "channel field of the report words: a partition sends its local channel in bit 59 and zeros in bits 61:60, and the top writes the channel number P * CHANNELS + L into bits 61:59 (interface description, Report words)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

# the ring node's four-phase handshake with the core: request and acknowledge pass two-flop
# synchronizers, and the frame, banks and response are held stable while they are raised
[[crossing]]
scheme = "synchroniser"
from = ["u_part.u_ring_node.u_handshake.request"]
reason = "handshake request from the ring domain, synchronized in the core domain by mer_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_part.u_config.u_handshake.acknowledge"]
reason = "handshake acknowledge from the core domain, synchronized in the ring domain by mer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_part.u_ring_node.frame_addr", "u_part.u_ring_node.frame_write", "u_part.u_ring_node.frame_data", "u_part.u_ring_node.g_bank[*].u_bank.value", "u_part.u_ring_node.g_zone[*].low_value", "u_part.u_ring_node.g_zone[*].pointer_value"]
to = ["u_part.u_config.u_handshake.staged_operation", "u_part.u_config.u_handshake.staged_data"]
reason = "the ring node holds the frame and its banks while its request is high, and the core side captures them into its staging registers after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_part.u_config.u_handshake.response"]
to = ["u_part.u_ring_node.u_handshake.response_staged"]
reason = "the core side holds its response while its acknowledge is high, and the ring side captures it after the synchronized acknowledge"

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
