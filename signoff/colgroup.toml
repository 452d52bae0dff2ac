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
