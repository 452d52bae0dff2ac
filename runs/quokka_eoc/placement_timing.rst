Top placement and its timing
============================

``make quokka_eoc-place`` ran six times on 2026-12-23 on the top RTL of that
afternoon (22,528 synthesized cells, 4,098 flip-flops swapped for scan flops,
112 clock gates). Timing is the flow's own report after detailed placement:
slow corner (ss_100C_1v60), ideal clocks, estimated placement parasitics, 5%
derates, 10% on the SRAMs, 0.35 ns setup uncertainty. The first five runs read a
budget abstract of the partition (outline and pins from the partition's
floorplan, arcs at its port budgets). The sixth read an abstract written from the
partition's clock-tree database, one corner per session. Both are stand-ins
until the partition flow writes its own views, so every figure here is an
estimate.

Keep-out and legalization
-------------------------

Run 1 stopped in detailed placement::

   [INFO DPL-0035]  input2513
   [ERROR DPL-0036] Detailed placement failed.

``input2513`` was the port buffer of ``ref_clk``, which the placer put under
the serializer, inside the keep-out. The ports that serve only the macro
(``ref_clk``, ``link_p``, ``link_n``) now have their nets marked do-not-touch
in the floorplan script, so no port buffer is made for them.

Run 2 stopped in the placement check::

   [WARNING DPL-0004] Placed in rows check failed (700).
   [ERROR DPL-0033] detailed placement checks failed.

The 700 cells were tap cells in the rows under the keep-out, which the tap
step fills although a placement blockage covers them. The floorplan script now
splits the 121 rows that cross the keep-out, so no row runs through it.

Scan enable and test mode in the flow
-------------------------------------

Run 3 placed, with the flow reading the functional constraints with
``test_mode`` and ``scan_en`` both free::

   worst slack max -13.272
   tns max -771.855
   u_hb_writer_1/write_data[7]_reg/SCE     11.34   14.70   -3.36 (VIOLATED)
   u_clock_mux_main/_6_/B (sky130_fd_sc_hd__nand2_1)    5.89    7.24   -1.35 (VIOLATED)
   u_ring_controller/u_ring_segment/ring_out_reg/SCE     9.23    9.36   -0.13 (VIOLATED)

``scan_en`` fans out to 4,000 flops over 6 mm and was timed at the clk period,
and ``test_mode`` drove a clock-gating check on the clock mux. The flow now reads
``constraints/quokka_eoc/flow.sdc``, which holds ``test_mode`` at 0 and gives
paths from ``scan_en`` 40 ns, so repair still sees the shift paths. The worst
figure (-13.27 ns) was the budget abstract's ``ring_out`` arc of 55 ns, which
was set to a register's delay from then on.

Setup repair at placement
-------------------------

Run 4 (the flow SDC) gave -1.320 ns, TNS -417.8 ns. Run 5 added the common
setup repair on placed wires ahead of legalization. Run 6 took the partition's
abstract from its clock-tree database.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - Repair at placement
     - WNS (ns)
     - TNS (ns)
   * - 3
     - budget
     - no
     - -13.272
     - -771.9
   * - 4
     - budget
     - no
     - -1.320
     - -417.8
   * - 5
     - budget
     - yes
     - -0.694
     - -37.8
   * - 6
     - clock-tree database
     - no (before repair)
     - -0.422
     - -12.7
   * - 6
     - clock-tree database
     - yes
     - +0.066
     - 0.0

Run 8, with the outline taken from the same abstract, gave the same figures
(+0.197 ns after repair, +0.066 ns after legalization, TNS 0).

In run 5 the misses were port-budget sums on the budget abstract: the
partitions' ``scan_in`` (-0.69 ns, a 4.0 ns input budget at both levels) and
``col_ready`` (-0.46 ns), and ``u_hb_writer_1/write_data`` (-0.55 ns) behind the
partition's full 8.5 ns output budget. With the partition's real arcs
(``clk`` to ``word_data`` 4.24 ns at the slow corner) those paths pass.

Worst paths
-----------

Run 6 passes with little margin, and the worst paths come from the RTL's
structure, not from placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Arrival
     - Slack
   * - ``u_merge_unit/g_engine[3].u_head_engine/front[0]_reg``
     - ``u_merge_unit/u_trigger_store/bits[485]_reg/D``
     - 33 (27 logic, 6 repair buffers)
     - 11.65 ns
     - +0.07 ns
   * - ``u_command_decoder/bunch_number[2]_reg``
     - ``u_hb_writer_0/write_data[27]_reg/D``
     - 16 (13 logic, 3 buffers on the wire from the centre)
     - 7.37 ns
     - +4.06 ns

The first runs from a head engine's window through the merge's closing
decision into the trigger store's read and clear in one cycle. The clock tree
and routed wires still have to fit in its 0.07 ns. The second is the
hit-buffer writer's bunch extension, computed from the partition's header word
ahead of the writer register. It passes with the partition's real output
delay, but not against the partition's output budget (-0.55 ns in run 5).

The lane checks are in their own record. Hold, the clock tree and routing were
not run.

Run times
---------

A full run from synthesis took 8 min 3 s with 4 threads: synthesis 25 s,
floorplan 30 s, global placement 4 min 37 s, resizing 1 min 0 s, repair and
detailed placement 1 min 19 s.

Run 7: partition abstract from its placement
--------------------------------------------

``make colgroup-views`` now writes the partition's LEF and Liberty from its
placed database, one corner per session, and the top reads them from
``build/colgroup/views``. The partition grew to 1565.38 x 247.52 um with the
finished partition RTL, so the die became 6340 x 960.16 um. With the RTL of
commit 6c1f23a the placed top gave::

   tns max -0.53
   wns max -0.08
   u_merge_unit/u_trigger_store/bits[129]_reg/D (sky130_fd_sc_hd__sdfrtp_1)   11.75   11.83   -0.08 (VIOLATED)
   u_merge_unit/g_engine[0].u_head_engine/following[7]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   11.82   11.84   -0.02 (VIOLATED)

The misses are the merge's closing path of run 6, from a head engine's window
through the closing decision into the trigger store's read and clear. They are
within the placement target, but the clock tree and routed wires will add to
them, so this path is the first RTL change to make (register the closing
decision a cycle ahead, since the merge's latency is free).

Run 8: stitched chains
----------------------

The top's two chains are now stitched after global placement by the common
hook, whose clock tracing follows the serializer's ``clk_out`` and the clock
muxes. Chain 0 holds 2,141 flops and chain 1 2,219, with one lockup latch. The
placed top then gave::

   worst slack max -0.00
   u_merge_unit/u_trigger_store/bits[257]_reg/D (sky130_fd_sc_hd__sdfrtp_1)   11.76   11.76    0.00 (VIOLATED)
   u_colgroup_0/col_valid[7] (colgroup)    5.85    5.84    0.01 (MET)

The merge's closing path is still the worst, and the column inputs now follow
it with 0.01 ns: the top's port buffers and the band's wires take the partition's
0.5 ns share of the column budget.
