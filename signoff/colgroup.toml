# Column-group partition sign-off

include = "signoff/colgroup.limits.toml"
design = "designs/colgroup.json"
patience = 3

[files]
synth = "build/colgroup/synth/colgroup.v"
odb = "build/colgroup/final/colgroup.odb"
gds = "build/colgroup/final/colgroup.gds"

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
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["bunch_count", "bunch_locked"]
modes = ["func", "ring"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in", "ring_load", "ring_out"]
modes = ["func", "ring"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
