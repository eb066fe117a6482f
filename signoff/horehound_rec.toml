include = "signoff/horehound_rec.limits.toml"
design = "design.json"
patience = 4

# Release 1.1 is built from synthesis on the revised kit of make kit-update in a folder of its own, and extracted
# with the kit's rules.
[vars]
flow = "build/flow_rec"
kit = "build/kit_update"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# CORNERS WITH THE REVISED EXTRACTION RULES
# The revised kit raises M2 to M7 capacitance 12% in its rules.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

# OWN TARGETS
# Hold at FF keeps 3 ps in both modes, so that the block's hold stays whole in a top whose flat timing reads the
# block a few ps worse than alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.003

# MODES
[[mode]]
name = "func"
sdc = ["constraints/horehound.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/horehound.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# Scan ports in functional mode carry the video budget, and every port in shift mode too, so that no port is left
# without a driver, a load or a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# hresetn is released on hclk, as AHB-Lite requires, and is timed as an AHB-Lite input.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops, stitches the chains and drives scan_out after synthesis, where the RTL ties scan_out low. Functional mode holds scan_en at 0."

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "DLLx1 lockup latch that the scan stitching places where chain 0 passes from the hclk registers to the clk registers. It is only on the shift path."

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "Every beat is taken as a single transfer with no protection control, so HBURST and HPROT are not read. HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, and the slave treats both pairs alike."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request_open", "bridge.reset_seen"]
to = ["bridge.request_sync.sync_stage1", "bridge.reset_seen_sync.sync_stage1"]
reason = "Request level and the two-bit reset answer of the register bridge's hclk half, each bit sampled in clk by its own two flops. The answer changes one bit an edge, so the two bits need no common sampling."

[[crossing]]
scheme = "synchroniser"
from = ["bridge.acknowledge", "bridge.reset_flag", "bridge.reset_count"]
to = ["bridge.acknowledge_sync.sync_stage1", "bridge.reset_flag_sync.sync_stage1", "bridge.reset_count_sync.sync_stage1"]
reason = "Acknowledge and core-in-reset levels and the two-bit Gray raise count of the register bridge's clk half, each bit sampled in hclk by its own two flops. The count changes one bit a raise."

[[crossing]]
scheme = "qualified"
from = ["bridge.access_write", "bridge.access_word", "bridge.access_wdata"]
to = ["registers.request_write", "registers.request_word", "registers.request_wdata"]
reason = "Write flag, word address and write data load in hclk when a request opens and hold until the request closes. The core registers take them only on an access, which follows the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["bridge.request_rdata"]
to = ["slave.ahb_hrdata"]
reason = "Read data loads in clk in the same cycle as the acknowledge rises and holds until the next access ends. The AHB slave takes it only when the synchronized acknowledge completes the request."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Core reset input, asynchronous to both clocks. It reaches only the core reset synchronizer, two plain flops on clk, whose output loads the units' reset copies and the TREADY register."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift every scan flop takes SI, so the synchronous resets behind the core reset synchronizer reach no chain, and the synchronizer's flops are left out of the chains."
