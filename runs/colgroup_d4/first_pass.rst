Depth-4 partition, first pass
=============================

The depth-4 partition ``colgroup_d4`` is the released partition at
``QUEUE_DEPTH`` 4, built with ``make colgroup-views DEPTH=4`` from the flow of
the depth-2 release. Its first run (run 1, commit ``593d024``) reached GDS and
views in 35 min and failed one sign-off check. The second run (run 2, commit
``9bfbdf5``) moved the scan lockup latch and passed every check of ``signoff
run signoff/colgroup_d4.toml`` but ``record``, which needs the level's first
recorded row.

.. image:: routed.png
   :alt: Routed depth-4 partition, 1565.38 x 353.6 um

Outline and synthesis
---------------------

Synthesis gives 24,511 cells, 6,794 flip-flops and 228,568 um2 (cells by unit
in ``runs/synthesis_counts.rst``). The floorplan generator adds 42,536 um2 of
scan growth and gives 128 rows::

   floorplan: cells 228568 um2, scan growth 42536 um2
   floorplan: partition 1565.38 x 353.6 um, 128 rows, pitch 1585.0 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 2 (release 1.3)
     - Depth 4 (run 2)
   * - Rows
     - 84
     - 128
   * - Outline (um)
     - 1565.38 x 233.92
     - 1565.38 x 353.6
   * - Die area (um2)
     - 366,174
     - 553,518
   * - Starting utilization (floorplan check)
     - 0.50
     - 0.499
   * - Scan chains (flops)
     - 2 (2,177 each)
     - 3 (2,252, 2,252 and 2,250)
   * - Spare clusters
     - 33, 396 cells
     - 53, 636 cells (2.57%), farthest register 90.7 um

``make colgroup-checks DEPTH=4`` passed on the placement, with the three
chains traced from their ports and every flop on a chain.

Placement timing, arbiter first
-------------------------------

The arbiter ranks 60 candidates in place of 36, and both ranking stages must
close in one cycle each. A separate OpenROAD session on the placed run 1
(``3_place.odb``, ``constraints/colgroup/func.sdc``, ss_100C_1v60, placement
parasitics, ideal clocks, 5% derates and 0.35 ns of setup uncertainty) gave::

   worst slack max 0.011
   u_column_arbiter/column_key[13]_reg/D (sky130_fd_sc_hd__sdfrtp_1)   11.368    9.867    1.501 (MET)
   u_column_arbiter/grant[43]_reg/D (sky130_fd_sc_hd__sdfrtp_4)   11.719   10.565    1.154 (MET)

The column-key stage has 1.501 ns to spare and the grant stage 1.154 ns, on a
path of 35 cells from ``column_key[0]`` to ``grant[43]``. The partition's
worst placed path, +0.011 ns, is the tree encoder's ``node_count``, as at
depth 2. No RTL change and no timing exception was needed. The arbiter's
ranking is also proved equal to the matrix form at depth 4 by
``checks/arbiter_equivalence.sh rtl/column_arbiter.sv 4`` (pass, 66 s).

Run 1: lockup latch slew
------------------------

Run 1 routed to zero markers in 25 min with 8 threads, needed no antenna
buffer, and passed every physical check but ``clocks``::

   FAIL  clocks       18 of 21 items passed, 314 s
           fail slew/func/tt_025C_1v80: 172.1 ps (at most 150), scan_lockup_2/GATE_N; 7 of 6755 pins over

The scan stitching put the lockup latch between chain 2's clk flops and its
ring flops at the first ring flop, at (1026, 7) um. Its ``GATE_N`` joins the
clock leaf of the chain's last clk flop, a gated leaf of column 11's queue
driven from (1420, 107) um, so the leaf ran about 490 um to the latch and
gathered 13 antenna diodes on the way (0.112 pF of wire). At depth 2 the latch
stands at the same kind of place, and the partition's worst clock-pin slew is
128.8 ps.

The stitching now places each lockup latch at the flop that launches into it
(``SCAN_LOCKUP_AT=launch`` for depths above 2 in the partition's flow
settings), so the latch joins that flop's leaf. The depth-2 partition keeps
the released place.

Run 2
-----

Run 2 differs from run 1 only in the latch's place. Its sign-off (``signoff
run signoff/colgroup_d4.toml``, every check) ended::

   FAIL  clocks ... (run 1)  ->  PASS  clocks       21 of 21 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for colgroup_d4: run once with --record, and commit it
   SIGNOFF FAIL colgroup_d4 (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Depth 2 (release 1.3)
   * - Setup, func, ss (ns)
     - +0.267
     - +0.234 (``word_data[28]`` output)
     - +0.400
   * - Setup, ring, ss (ns)
     - +0.276
     - +0.243
     -
   * - Setup, shift, ss (ns)
     - +6.653
     - +6.614
     -
   * - Hold, func, ff (ns)
     - +0.034
     - +0.028 (``col_data[257]`` input)
     - +0.033
   * - Hold, ring, ff (ns)
     - +0.038
     - +0.032
     -
   * - Hold, shift, ff (ns)
     - +0.076
     - +0.075
     - +0.045
   * - Clock-pin slew, tt (ps)
     - 172.1
     - 116.3
     - 128.8
   * - Clock arrival, clk, ss (ns)
     - 2.285
     - 2.275
     -
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Detailed-route markers, first iteration and final
     - 16,929 and 0
     - 16,737 and 0
     - 0
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - Cell area (um2)
     - 319,245
     - 319,415
     - 214,467
   * - Power, workload, tt (mW)
     - not run
     - 10.546
     - 9.495
   * - IR drop, VPWR
     - not run
     - 0.0084%
     - 0.007%
   * - Mutants, all and control
     - not run
     - 100% and 95%
     - 100% and 95%
   * - Coverage, lines and branches
     - not run
     - 100% and 100%
     - 100% and 100%

Run 1's sign-off ran the physical checks only (``--only`` without the
function checks), because the testbench was being changed for the depth. Run
2's ran every check. The figures from the placement check and the early
sign-off (``signoff run --early`` on run 1's placement: lock, placement,
exceptions, sdc and constrained pass) are not repeated here. Flat timing,
the scan shift check and the four-state check on the depth-4 netlists are in
the top's first-pass record (``runs/quokka_eoc_d4/first_pass.rst``).
