include = "signoff/mer8_top.limits.toml"
design = "designs/mer8_top.json"
patience = 4

[files]
synth = "build/mer8_top/synth.v"
odb = "build/mer8_top/final.odb"
gds = "build/mer8_top/final.gds"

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "mer8_part"
lef = "build/mer8_part/views/mer8_part.lef"
gds = "build/mer8_part/final.gds"
lib = { slow = "build/mer8_part/views/mer8_part_slow.lib", typical = "build/mer8_part/views/mer8_part_typ.lib", fast = "build/mer8_part/views/mer8_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mer8_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mer8_top.shift.sdc"]

# the kit's extra rule decks are left out at the top, as a release run leaves them out above
# 10,000 cells: on the top's GDS two of them ran over two hours without finishing, while the other
# five and the main decks came out clean (run r11); the partition's runs keep them
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# the code sent starts with a one chip and three zero chips
[[allow]]
what = "constant_output"
names = ["tx_code[12]", "tx_code[13]", "tx_code[14]"]
reason = "the sequencer sends the chosen code with bit 15 forced to 1 and bits 14 to 12 forced to 0 (specification, Shot timing)"

# each partition releases its resets through its own synchronizers, which its own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_part*.rst_core_n", "u_part*.rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets into the partitions, each released there by its own two-flop reset synchronizers, which the partition's sign-off checks"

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

# the top node's four-phase handshake with the sequencer, as in each partition's ring node: request
# and acknowledge pass two-flop synchronizers, and the frame, bank and response are held stable
# while they are raised
[[crossing]]
scheme = "synchroniser"
from = ["u_top_node.u_handshake.request"]
reason = "handshake request from the ring domain, synchronized in the core domain by mer_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.u_handshake.acknowledge"]
reason = "handshake acknowledge from the core domain, synchronized in the ring domain by mer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top_node.frame_addr", "u_top_node.frame_write", "u_top_node.frame_data", "u_top_node.u_bank.value"]
to = ["u_sequencer.u_handshake.staged_operation", "u_sequencer.u_handshake.staged_data"]
reason = "the top node holds the frame and its bank while its request is high, and the sequencer captures them into its staging registers after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_handshake.response"]
to = ["u_top_node.u_handshake.response_staged"]
reason = "the sequencer holds its response while its acknowledge is high, and the top node captures it after the synchronized acknowledge"
