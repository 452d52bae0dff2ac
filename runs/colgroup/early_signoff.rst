Early sign-off of the placed partition
======================================

``make colgroup-early`` ran ``signoff run signoff/colgroup.toml --early`` on
the placed database of 2026-12-23 15:31 UTC (run 2 of the placement record).
Lock, placement (taps), exceptions and constrained passed in all three modes.
The sdc check failed for every port in every mode, with lines such as::

   fail input_delay/func: ... col_data[0], col_data[100], col_data[101] and 585 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 6.1] ns as written at ss_100C_1v60)
   fail driver/func: ... driven by sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
   fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 10)
   SIGNOFF FAIL colgroup (not signed off): 4 passed; failed: sdc

The cause is in the sign-off configuration, which gives no port budgets yet,
not in the SDC. With ``[[timing.port]]`` entries that state the budgets of the
constraint files (driver sky130_fd_sc_hd__buf_4, 10 fF, column ports 6.1 ns,
bunch inputs 4.0 ns, ring ports 45 ns, other ports 3.0 ns in and 4.0 ns out,
every port 15 ns in shift), a scratch copy of the configuration gave::

   PASS  sdc          30 of 30 items passed, 15 s
   SIGNOFF PARTIAL colgroup (not signed off): 4 passed; not applicable: lock

.. list-table::
   :header-rows: 1

   * - Configuration
     - sdc items passed
     - Verdict
   * - as committed
     - 18 of 30
     - FAIL
   * - with port budgets
     - 30 of 30
     - PARTIAL

The resets are timed by their ``set_max_delay`` alone, which the run notes.
Scan ports were judged with the chains already stitched.
