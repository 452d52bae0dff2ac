# Column-group partition sign-off after a metal-only ECO
# Run it from the root of the ECO's scratch copy, which holds the changed RTL and
# the released level under build/colgroup.

include = "signoff/colgroup.limits.toml"
design = "designs/colgroup.json"
patience = 3

[vars]
variant = "eco_rehearsal"

[files]
synth = "build/colgroup/results/sky130hd/colgroup/$variant/1_2_yosys.v"
odb = "build/colgroup/results/sky130hd/colgroup/$variant/6_final.odb"
gds = "build/colgroup/results/sky130hd/colgroup/$variant/6_final.gds"

# Released layout
[frozen]
start = "build/colgroup/final/colgroup.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only ECO rewires spare cells that the released layout already holds, so every cell, fill cell and clock tree cell stays in its place and only the wiring may differ"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/colgroup/func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/colgroup/ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colgroup/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/colgroup/capture.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func", "ring"]
reason = "asynchronous resets of both domains, synchronized inside"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset bypass sends both resets straight to the registers, and a tester releases them away from any test_clk edge, so the constraints bound only their spread"

# Ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.config_acknowledge_reg", "u_ring_segment.config_request_reg", "u_ring_segment.status_acknowledge_reg", "u_ring_segment.status_request_reg"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.shadow_register[*]_reg"]
to = ["u_ring_segment.config_word[*]_reg"]
reason = "the shadow word holds still while its request passes the synchronizer, and the synchronized request loads config_word"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.status_holding[*]_reg"]
to = ["u_ring_segment.status_register[*]_reg"]
reason = "the held status word stays still while its request passes the synchronizer, and the synchronized request loads status_register"

[[crossing]]
scheme = "other"
from = ["u_ring_segment.shift_register[*]_reg"]
to = ["scan_out"]
modes = ["func", "ring"]
reason = "the last flop of a scan chain drives scan_out, which a tester reads only in shift mode. Stitching by location decides which ring flop ends the chain"

# Lockup latches between the clk and ring_clk parts of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a negative-level lockup latch where a chain passes from one clock domain to the other"

# Port budgets of the partition, derived in the partition's constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["col_data", "col_valid", "col_ready"]
modes = ["func", "ring"]
input_ns = [-0.5, 6.8]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["word_data", "word_valid", "word_first"]
modes = ["func", "ring"]
output_ns = [-1.0, 6.6]

[[timing.port]]
name = ["word_hold"]
modes = ["func", "ring"]
input_ns = [-0.5, 3.0]

[[timing.port]]
name = ["bunch_count", "bunch_locked"]
modes = ["func", "ring"]
input_ns = [-0.6, 4.0]

[[timing.port]]
name = ["ring_in", "ring_load", "ring_out"]
modes = ["func", "ring"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
