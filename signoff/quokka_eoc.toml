# Quokka-EOC top-level sign-off

include = "signoff/quokka_eoc.limits.toml"
design = "designs/quokka_eoc.json"
patience = 4

[files]
synth = "build/quokka_eoc/synth/quokka_eoc.v"
odb = "build/quokka_eoc/final/quokka_eoc.odb"
gds = "build/quokka_eoc/final/quokka_eoc.gds"

# Runs outside the bench's twelve
# The bench takes twelve runs at most. These runs catch mutants of the head
# engines' slot moves and landing register that the twelve leave alive, so the
# mutant draw counts them too.
[[extra_bench]]
top = "quokka_eoc_tb"
files = ["tb/bench_probe_pkg.sv", "tb/quokka_bench_pkg.sv", "tb/quokka_eoc_tb.sv"]
defines = { QUEUE_DEPTH = "2" }
timescale = "1ns/1ps"
plusargs = ["+test=older_flood", "+test=released_middle", "+test=copy_refill", "+test=window_bound"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/quokka_eoc/func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/quokka_eoc/ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quokka_eoc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/quokka_eoc/capture.sdc"]

# Hit buffers and event queues
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Serializer, abstract views only
[[macro]]
name = "eoc_serializer"
lef = "views/eoc_serializer/eoc_serializer.lef"
lib = { slow = "views/eoc_serializer/eoc_serializer_ss_100C_1v60.lib", typical = "views/eoc_serializer/eoc_serializer_tt_025C_1v80.lib", fast = "views/eoc_serializer/eoc_serializer_ff_n40C_1v95.lib" }
model = ["views/eoc_serializer/eoc_serializer_model.sv"]

# Hardened partition
[[macro]]
name = "colgroup"
lef = "build/colgroup/views/colgroup.lef"
gds = "build/colgroup/final/colgroup.gds"
lib = { slow = "build/colgroup/views/colgroup_ss_100C_1v60.lib", typical = "build/colgroup/views/colgroup_tt_025C_1v80.lib", fast = "build/colgroup/views/colgroup_ff_n40C_1v95.lib" }

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Asynchronous inputs
# The partitions synchronize both resets themselves, and their own sign-off
# checks those chains.
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
to = ["u_colgroup_*.rst_n", "u_colgroup_*.rst_ring_n"]
modes = ["func", "ring"]
reason = "each partition takes both resets raw and releases them through its own two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func", "ring"]
reason = "asynchronous resets of both domains, synchronized at each level"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset bypass at each level sends both resets straight to the registers, and a tester releases them away from any test_clk edge, so the constraints bound only their spread"

# Ring handshakes of the top's own segment
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_controller.u_ring_segment.config_acknowledge_reg", "u_ring_controller.u_ring_segment.config_request_reg", "u_ring_controller.u_ring_segment.status_acknowledge_reg", "u_ring_controller.u_ring_segment.status_request_reg"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.u_ring_segment.shadow_register[*]_reg"]
to = ["u_ring_controller.u_ring_segment.config_word[*]_reg"]
reason = "the shadow word holds still while its request passes the synchronizer, and the synchronized request loads config_word"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.u_ring_segment.status_holding[*]_reg"]
to = ["u_ring_controller.u_ring_segment.status_register[*]_reg"]
reason = "the held status word stays still while its request passes the synchronizer, and the synchronized request loads status_register"

[[crossing]]
scheme = "other"
from = ["u_colgroup_*.scan_out", "u_ring_controller.u_ring_segment.*_reg"]
to = ["scan_out"]
modes = ["func", "ring"]
reason = "the last flops of the scan chains drive scan_out, which a tester reads only in shift mode; the ring segment's chain ends on whichever of its registers the stitching by location puts last (a shadow register in run 21, a shift register in run 22)"

# Lockup latches between the clk and ring_clk parts of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a negative-level lockup latch where a chain passes from one clock domain to the other"

# Reference clock into the macro
[[timing.clock]]
name = "ref_clk"
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

# The project's own port budgets
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["col_ready"]
modes = ["func", "ring"]
output_ns = [0.0, 5.6]

# SRAM address pins
[[timing.macro_pin]]
name = ["u_hit_buffer_*/u_sram/u_macro/addr0*", "u_hit_buffer_*/u_sram/u_macro/addr1*", "u_event_queue_*/u_sram/u_macro/addr0*", "u_event_queue_*/u_sram/u_macro/addr1*"]
reason = "the SRAM view limits its address pins to 0.04 ns of slew, which no driver of the kit reaches at any load, so they are held to the SDC's 1.5 ns"

# Serial lanes from the macro straight to their pins
[[timing.analog_port]]
name = ["link_p", "link_n"]
reason = "the serializer drives its link pins directly; the pads below the strip take them"
