Partition timing at placement
=============================

The partition must reach placement with a setup WNS no worse than -0.62 ns at
ss_100C_1v60, with scan flops, clock gates, 5% derates and 0.35 ns of setup
uncertainty, against ideal clocks. Both runs below used ``make colgroup-place``
with QUEUE_DEPTH 2 and read the figures from the flow's
``reports/.../timing_slow.rpt`` and a separate OpenROAD session on
``3_place.odb`` with ``constraints/colgroup/func.sdc``.

Run 1: arbiter path
-------------------

The working tree of 2026-12-23 15:17 UTC missed the target. Every violating
endpoint was a grant register of the column arbiter::

   u_column_arbiter/grant[19]_reg/D (sky130_fd_sc_hd__sdfrtp_4)   11.75   12.46   -0.71 (VIOLATED)
   u_column_arbiter/grant[18]_reg/D (sky130_fd_sc_hd__sdfrtp_4)   11.75   12.43   -0.69 (VIOLATED)
   u_column_arbiter/grant[0]_reg/D (sky130_fd_sc_hd__sdfrtp_4)    11.45   11.83   -0.39 (VIOLATED)

The worst path started at ``u_column_arbiter/column_key[98]_reg`` and ended at
``u_column_arbiter/grant[19]_reg``. It crossed 35 cells, 28 of them logic and 7
placement buffers, with an arrival of 12.464 ns against a required time of
11.753 ns. The oldest-age search and the round-robin pick sat in one cycle, so
the cause was in the RTL and was reported, not mended in the flow.

Run 2: arbiter change
---------------------

The arbiter was changed at 15:24 (the worst path now ends at the
``column_key`` registers), and the working tree of 15:31 met the target with
room. A setup repair on placed wires was added after ``repair_design`` in the
same run. It found no violation, so it changed nothing here and has not yet
been seen to repair a failing path.

::

   Startpoint: u_column_arbiter/grant[6]_reg
   Endpoint: u_column_arbiter/column_key[90]_reg
              9.626   data arrival time
             11.431   data required time
              1.805   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - RTL state
     - WNS (ns)
     - TNS (ns)
     - Worst path levels
     - Utilization
   * - 1
     - 15:17
     - -0.710
     - -5.978
     - 28 logic, 7 buffers
     - 54%
   * - 2
     - 15:31
     - +1.805
     - 0.000
     - 24 logic
     - 53%

The partition is 1565.38 x 239.36 um (86 rows) in run 2, from 155,155 um2 of
synthesized cells and 26,952 um2 of scan growth at 50%. Hold was not judged at
placement, where the clocks are ideal. Placement takes about 3 minutes from
synthesis with four threads.

``placed.png`` beside this record shows run 2's placed partition, with the
column ports on the top edge and the other ports on the bottom edge.

Run 3: finished partition RTL
-----------------------------

The partition RTL of commit 6c1f23a (two-step arbiter, ``QUEUE_DEPTH`` 2) was
placed with the same flow on an outline of 1565.38 x 247.52 um::

   detailed place report_worst_slack
   worst slack max 2.39
   clk period_min = 10.09 fmax = 99.15

Placed utilization was 50.8%, and ``signoff run --early`` on the placed
database passed placement, exceptions, constrained and sdc in every mode.
