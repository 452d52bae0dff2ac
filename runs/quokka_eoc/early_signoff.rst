Early sign-off of the placed top
================================

``signoff run signoff/quokka_eoc.toml --early`` ran on the placed database of
run 6 in the placement record. Lock, exceptions and placement (taps) passed in
every mode. Two checks failed::

   FAIL  constrained  13 of 16 items passed
        fail output_delay/func: 8 outputs have no set_output_delay: link_n[0], link_n[1], ...
   FAIL  sdc          16 of 31 items passed
        fail uncertainty/func: ref_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.05, 0.35])
        fail input_delay/func: scan_in[2], scan_in[3], scan_in[4] and 5 more: no [[timing.port]] gives input_ns
        fail driver/func: cmd_code[0], cmd_code[1], cmd_code[2] and 2370 more: driven by sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
        fail load/func: col_ready[0], col_ready[10], col_ready[11] and 62 more: no [[timing.port]] gives load_ff (the SDC has 10)
   SIGNOFF FAIL quokka_eoc (not signed off): 3 passed; failed: sdc, constrained

An earlier run had also failed ``input_delay`` on ``ref_clk`` and the clock
target check (``target/ref_clk: no mode defines a clock on it``). The SDC now
creates a clock on ``ref_clk`` in every mode. It stops at ``clk_out``, where
``clk`` starts, so no register sees it.

The remaining lines ask for entries of the sign-off configuration, not for
changes to the SDC: the project's own port budgets (scan ports, ``col_ready``,
driver and load of every port, every port in shift), the reference clock's
uncertainty, and ``link_p`` and ``link_n`` as ports that go straight to the
macro. A scratch copy of the configuration with these entries::

   [[timing.port]]  name = "*", modes = ["shift"], input_ns = [0.0, 10.0], output_ns = [0.0, 10.0],
                    driver = "sky130_fd_sc_hd__buf_4", load_ff = 10
   [[timing.port]]  name = "*", input_ns = [0.0, 4.0], output_ns = [0.0, 4.0],
                    driver = "sky130_fd_sc_hd__buf_4", load_ff = 10
   [[timing.port]]  name = ["col_ready"], modes = ["func", "ring"], output_ns = [0.0, 5.6]
   [[timing.analog_port]]  name = ["link_p", "link_n"]
   [[timing.clock]] name = "ref_clk", period_ns = 12.475, uncertainty_ns = [0.05, 0.35]

gave::

   PASS  exceptions   3 of 3 items passed, 35 s
   PASS  constrained  16 of 16 items passed, 35 s
   PASS  sdc          31 of 31 items passed, 39 s
   PASS  placement    2 of 2 items passed, 85 s
   SIGNOFF PARTIAL quokka_eoc_test (not signed off): 5 passed

The run judged no path into or out of the partitions, since the configuration
names partition views that the partition flow has not written yet, and the
scan chains were not stitched (4,360 scan pins without a driver).
