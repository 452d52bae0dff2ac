The project's own checks
========================

The project's own checks in ``checks/`` were each run once on a damaged input
to see them fail. The damaged copies were made in a scratch folder from the
placed partition of 2026-12-23 and are not kept.

Floorplan check
---------------

A copy of the floorplan figures with a 30 um channel, a copy of the flow
settings with met5 as the top routing layer, and a database with the pin of
``col_valid[3]`` moved to the bottom edge::

   FAIL  channel 30.0 um at most 20.0 um
   FAIL  pins on their edges and over their columns (1 wrong: ['col_valid[3] on bottom'])
   FAIL  flow routes on met1 to met4
   FLOORPLAN CHECK FAIL: 3 failed

A database with the scan input of the 1,000th scan flop disconnected::

   cut g_column\[1\].u_col_queue/slot_record\[0\]\[26\]_reg
   FAIL  chain 0 runs from scan_in[0] to scan_out[0] through 781 scan flops
   FAIL  every scan flop is on a chain (1794 off: ...)
   FLOORPLAN CHECK FAIL: 2 failed

The first trace of the chains followed the first buffer on a flop's output net,
and on the placed top it lost the chain where placement repair had buffered a
scan net that also fed functional logic. The trace now searches every buffer on
the net for the next scan input.

Spare-cell check
~~~~~~~~~~~~~~~~

The spare-cell part of the floorplan check was run on scratch databases made
from the globally placed databases of release 1.1 with the spare step applied.
Its first run, on the top, failed every cluster, because the spare step left
the flip-flops' clock pins unconnected (it tied only pins of signal type, and
``CLK`` is of clock type)::

   FAIL  spare cluster 38 tied by its own tie cell with open outputs (["spare_38_dfrtp_1_13/CLK not on the cluster's tie", ...])
   FAIL  every register within 150 um of a complete cluster (farthest inf um, partition_bunch_count\[0\]_reg)
   FAIL  no spare in a channel, the keep-out or within 10 um of an SRAM (['spare_30_buf_2_11 in a halo', ...])

The spare step now ties clock pins too and keeps its anchors 25 um from the
SRAMs. A partition database with one inverter of cluster 3 removed, the output
of a NAND gate of cluster 4 connected to a new net, and one cell of cluster 7
moved 300 um away::

   FAIL  spare cluster 3 is complete (['a21oi_1', 'buf_2', 'conb_1', 'dfrtp_1', 'dfrtp_1', 'mux2_1', 'nand2_1', 'nand2_1', 'nor2_1', 'o21ai_1', 'xor2_1'])
   FAIL  spare cluster 4 tied by its own tie cell with open outputs (['spare_4_buf_2_8 not dont_touch', 'spare_4_o21ai_1_7 not dont_touch', 'spare_4_a21oi_1_6 not dont_touch'])
   FAIL  spare cluster 7 tied by its own tie cell with open outputs (['spans 316.1 um'])
   FAIL  30 of 33 spare clusters complete, tied and compact
   FAIL  every register within 100 um of a complete cluster (farthest 136.4 um, g_column\[10\].u_col_receiver/record\[35\]_reg)
   FLOORPLAN CHECK FAIL: 5 failed

A top database with one tie cell moved into the channel between the first two
partitions and one buffer moved next to an SRAM::

   FAIL  spare cluster 0 tied by its own tie cell with open outputs (['spans 1089.1 um'])
   FAIL  spare cluster 1 tied by its own tie cell with open outputs (['spans 1687.1 um'])
   FAIL  every register within 150 um of a complete cluster (farthest 167.6 um, u_merge_unit/g_engine\[0\].u_head_engine/current\[0\]_reg)
   FAIL  no spare in a channel, the keep-out or within 10 um of an SRAM (['spare_1_buf_2_8 in a halo', 'spare_0_tie in a channel'])
   FLOORPLAN CHECK FAIL: 5 failed

The check reads the damaged cluster 4's dont_touch flags, which the damaging
script had to clear before it could edit the cluster, so that line names the
flags and not the driven net. The first of these runs had clusters of 15
cells, before the mix was cut to 12.

Supply check
------------

The globally placed partition, before the flow connected the supplies of the
buffers that placement adds::

   FAIL  place1851/VGND has no supply net
   SUPPLY CHECK FAIL: 6722 failed

The scan-stitch and placement-repair hooks now end with ``global_connect``, and
the same check passes on the databases of both levels.

Scan shift simulation
---------------------

The simulation passed on the netlist of the placed partition, on the same
partition after a trial clock tree, and on a top placed in a scratch build
against that partition's abstract, read with the partition's netlist. The
traced lengths match the flow's own stitching report (``scan: chain 0 has 2575
flops``, ``chain 1 has 1779 flops``, one lockup latch, at each level).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains (scan flops)
     - Lockup latches
     - Simulation
     - Result
   * - colgroup, placed
     - 0: 2575, 1: 1779
     - 1 (chain 1)
     - 10 s
     - pass
   * - colgroup, trial clock tree
     - 0: 2575, 1: 1779
     - 1 (chain 1)
     - 14 s
     - pass
   * - quokka_eoc with colgroup, placed
     - 0: 2141, 1: 2219, 2 to 9: 2575 and 1779 in turn
     - 1 (chain 1), 1 in each odd partition chain
     - 90 s
     - pass

Each chain gave its first known bit after exactly its number of scan flops, so
the lockup latch adds no cycle, and no compared bit was wrong or unknown. The
first version shifted random bits and took 241 s at the top. Runs of 1 to 16
equal bits took 90 s for the same check.

Three damaged copies of these netlists were made with a short Python edit and
are not kept. The first cuts the scan input of
``g_column[1].u_col_queue/slot_record[0][26]_reg`` in the partition::

   scan: chain 0 broken after 781 scan flops: nothing behind g_column[1].u_col_queue/slot_record[0][170]_reg
   FAIL  chain 0 not traced (nothing behind g_column[1].u_col_queue/slot_record[0][170]_reg)
   FAIL  colgroup: 1794 scan flops off the chains, first bunch_reference[3]_reg
   SCAN SHIFT FAIL: 2 failed

The second ties the scan enable of ``u_ring_segment/shadow_register[7]_reg``
low. The trace cannot see this, and the simulation fails::

   chain  traced latches first out compared wrong unknown  result
       1    1779       1         -      996     0     996  FAIL
   FAIL  chain 1: no known bit came out in 2775 cycles (1779 flops)
   SCAN SHIFT FAIL: 1 failed

The third ties the partition pin that chain 2 enters at the top
(``u_colgroup_0`` ``scan_in[0]``) to 0::

   scan: chain 2 broken after 0 scan flops: nothing behind scan_in[2]
   FAIL  chain 2 not traced (nothing behind scan_in[2])
   SCAN SHIFT FAIL: 1 failed

Each exited with status 1.

On the routed netlists of both levels (``build/colgroup/final/colgroup.v``
and ``build/quokka_eoc/final/quokka_eoc.v``, 2026-12-24) all ten chains passed,
in 118 s at the top::

   chain  traced latches first out compared wrong unknown  result
       0    2112       0      2112      672     0       0  pass
       1    2245       1      2245      539     0       0  pass
       2    2584       0      2584      200     0       0  pass
       3    1770       1      1770     1014     0       0  pass
   SCAN SHIFT PASS: 10 chains of quokka_eoc

Chains 4 to 9 repeat chains 2 and 3 in the other partitions.

Balanced chains
~~~~~~~~~~~~~~~

Every pattern shifts for as many cycles as the longest chain has flops. The
stitching split each level's clk flops at the middle of the die, and the
partition's left half holds more of them, so its chains differed by 42%::

   scan: 2556 clk flops left, 1711 right, 87 ring_clk flops

Every pattern at the top then shifted 2,556 cycles for 21,773 scan flops in
ten chains, where 2,178 would do. ``flow/common/scan_stitch.tcl`` now orders
all clk flops of a level along one serpentine and gives chain 0 the first half
of the flops. Chain 1 takes the rest, with the ring_clk flops last behind
their one lockup latch. As before, neither chain ends on a synchronizer's first
stage. ``checks/scan_shift.py`` now fails when the longest chain of a level is
more than 10% longer than the shortest.

The partition was run again from synthesis through global placement in a
scratch build, since the partition's constraints had changed since the main
build. The top was placed again in a scratch build against the partition's
routed abstract. Both used two threads. The flow's own lines::

   scan: 4267 clk flops, 87 ring_clk flops
   scan: chain 0 has 2177 flops, ends at g_column\[4\].u_col_receiver/record\[69\]_reg
   scan: chain 1 has 2177 flops, ends at u_ring_segment/shift_register\[21\]_reg
   scan: 1 lockup latches

   scan: 4258 clk flops, 99 ring_clk flops
   scan: chain 0 has 2179 flops, ends at u_merge_unit/u_trigger_store/bits\[259\]_reg
   scan: chain 1 has 2178 flops, ends at u_ring_controller/u_ring_segment/shift_register\[31\]_reg
   scan: 1 lockup latches

The shift simulation ran on netlists written from the partition's
``3_3_place_gp.odb`` and the top's ``3_place.odb`` (``read_db``,
``write_verilog``), before and after the change. The netlists before are those
of the main build of 2026-12-24.

.. list-table:: Chain lengths in scan flops
   :header-rows: 1

   * - Level
     - Before
     - After
   * - colgroup, chains 0 and 1
     - 2556, 1798
     - 2177, 2177
   * - quokka_eoc, chains 0 and 1
     - 2114, 2243
     - 2179, 2178
   * - quokka_eoc, longest of ten
     - 2556
     - 2179
   * - Cycles a pattern shifts
     - 2556
     - 2179
   * - Stitch length of the partition, sum of hops
     - 45,815 um
     - 44,242 um
   * - Stitch length of the top, sum of hops
     - 84,202 um
     - 84,272 um

A hop is the Manhattan distance from a scan stage's driver to the next scan
input, summed by a short odb script that is not kept. Note that the
partition's placements before and after differ, since its synthesis ran
again. After the change all ten chains passed at the top, in 65 s::

   scan: chains of 2177 to 2179 scan flops, the longest 0.1% over the shortest
   chain  traced latches first out compared wrong unknown  result
       0    2179       0      2179      200     0       0  pass
       1    2178       1      2178      201     0       0  pass
       2    2177       0      2177      202     0       0  pass
       3    2177       1      2177      202     0       0  pass
   SCAN SHIFT PASS: 10 chains of quokka_eoc

The partition alone passed both chains in 6 s. On the new
``3_3_place_gp.odb`` the floorplan and supply checks passed, and ``signoff run
--early`` ended in ``SIGNOFF PARTIAL`` with its four checks passed. The
netlists from before fail the new length rule at both levels, although every
chain shifts correctly::

   FAIL  longest chain 2556 scan flops, 42.2% over the shortest (1798), allowed 10%
   SCAN SHIFT FAIL: 1 failed

With the scan input of ``g_column[1].u_col_queue/slot_record[1][22]_reg`` tied
to 0 in the new partition netlist, the check still stops at the cut::

   scan: chain 0 broken after 1007 scan flops: nothing behind g_column[2].u_col_queue/slot_record[1][68]_reg
   FAIL  chain 0 not traced (nothing behind g_column[2].u_col_queue/slot_record[1][68]_reg)
   FAIL  colgroup: 1170 scan flops off the chains, first g_column[0].u_col_queue/col_ready_reg
   SCAN SHIFT FAIL: 2 failed

Both failing runs exited with status 1. The routed netlists under
``build/*/final`` were stitched the old way, so ``make scan-check`` fails on
them until both levels are built again. Shift-mode timing, the crossings check
on the new chain ends, and placed timing of the partition after its
legalization were not run on the new stitching. The top's placed setup slack
was 0.519 ns after the change, against 0.434 ns before, with ideal clocks.

Four-state reset check
----------------------

The check passed on the RTL, on the RTL top with the placed partition's
netlist, and on the placed netlists of both levels. Each run offered 211
records and 9 triggers and took 12 s or less.

.. list-table::
   :header-rows: 1

   * - Top, partitions
     - Link frames (idle, sync, header, other)
     - Outputs unknown before the reset
     - Unknown after
   * - RTL, RTL
     - 609, 1, 9, 41
     - ``col_ready``, ring outputs
     - none
   * - RTL, placed netlist
     - 609, 1, 9, 41
     - ``col_ready``, ring outputs, ``word_valid``, ``word_first``
     - none
   * - placed netlist, placed netlist
     - 609, 1, 9, 41
     - every checked output
     - none

An RTL copy with the reset of ``slot_valid`` removed from ``col_queue`` fails.
The queue's free count is unknown, so ``col_ready`` becomes unknown once
``bunch_locked`` rises::

   four_state: ERROR col_ready[47:0] unknown at 842.520 ns (cycle 68, 28 after the reset release)
   four_state: FAIL col_ready[47:0], unknown before the reset, unknown in 5616 samples, first at 842.520 ns
   four_state: FAIL no record or no trigger was sent
   FOUR STATE FAIL: 2 failed

It exited with status 1. An RTL copy with the reset of ``words_left`` removed
from ``word_sender`` passes. The register only feeds an ``if`` condition, and
Icarus takes the ``else`` branch of an unknown condition, so the RTL run
cannot see it. The netlist runs are the ones that judge such registers.

The check passed again on the RTL top with the routed partition netlist and on
the routed netlists of both levels (``FOUR STATE PASS``, 11 s).

Flat timing across both levels
------------------------------

``checks/flat_timing.py`` runs ``checks/flat_timing.tcl`` in ``sta`` once for
each mode (``func``, ``ring``, ``shift``, ``capture``) and corner
(ss_100C_1v60, ff_n40C_1v95), eight sessions in all. A session reads the corner's cell Liberty, the SRAM's typical
view with a 10% derate on each instance, the serializer's view of the corner,
the partition netlist and the top netlist, and links the partition netlist into
``u_colgroup_0`` to ``u_colgroup_3``. The top's SPEF is read at the top and the
partition's SPEF once for each copy with ``read_spef -path``, both again after
the mode's SDC. Clocks are propagated. The worst paths, the paths through each
partition's pins (path groups ``u_colgroup_N_in`` and ``_out``) and the clock
latency at every flop go under the output folder::

   checks/flat_timing.py TOP_NETLIST PARTITION_NETLIST TOP_PARASITICS PARTITION_PARASITICS OUT

A parasitics argument is a folder holding ``CORNER.spef`` (a sign-off run's
``OUT/parasitics``), or ``-``. A session fails on a missing file, a link
error, a partition instance that is not the partition netlist or holds no
cell, a loaded net without parasitics, negative setup or hold slack, a ``clk``
flop without a propagated clock in ``func``, or ``clk`` insertion over 5.5 ns at
any flop. Without parasitics, or with the placement estimate that
``checks/flat_netlist.tcl`` can write, a run never passes. It ends in
``FLAT TIMING UNCHECKED`` with exit code 3. The SRAM clock pins are listed
apart from the flops, since the insertion limit is for flops.

On the top of run 18 (``runs/quokka_eoc/route.rst``) and the partition of
``make signoff`` from an empty build (both levels' ``layout/final.v`` and
``parasitics/CORNER.spef`` of their sign-off runs of 2026-12-24)::

   mode   corner        parasitics  setup ns  hold ns  setup TNS  hold TNS  clock  latency min  latency max  skew   verdict
   func   ss_100C_1v60  extracted   0.008     0.258    0.000      0.000     clk    3.432        6.665        2.851  FAIL
   func   ff_n40C_1v95  extracted   4.560     0.032    0.000      0.000     clk    1.258        2.457        1.052  PASS
   ring   ss_100C_1v60  extracted   0.008     0.258    0.000      0.000     clk    3.432        6.665        2.851  FAIL
   ring   ff_n40C_1v95  extracted   4.592     0.032    0.000      0.000     clk    1.258        2.457        1.052  PASS
   shift  ss_100C_1v60  extracted   1.550     -0.144   0.000      -0.144    -      -            -            -      FAIL
   shift  ff_n40C_1v95  extracted   7.136     -0.211   0.000      -0.490    -      -            -            -      FAIL

The func and ring sessions at ss_100C_1v60 fail only on the insertion limit
(6.665 ns at ``u_hb_writer_3/write_data[4]_reg``, behind a clock gate; the
partitions' flops reach at most 5.313 ns). The same run on the top of ``make
signoff`` (run 17, whose repair saw no functional path) failed setup by 1.392
ns in every func and ring session at ss_100C_1v60.

Each func session now also writes ``port_delays.tsv`` with the latest and
earliest external delay at each partition interface, counted from the mean
clock arrival at the registers that the interface reaches, as the partition's
budgets are. The session fails when an interface finds no timed register. It
did so on its first runs, while it read the partition's hierarchical pins,
which carry no arrival. The worst of the four partitions at ss_100C_1v60:

.. list-table:: External delays at the partitions' ports (ns)
   :header-rows: 1

   * - Interface
     - Latest
     - Earliest
     - Budget before
     - Budget after
   * - ``col_data``, ``col_valid`` in
     - 6.492
     - -0.437
     - 6.1 / 0.0
     - 6.8 / -0.5
   * - ``col_ready`` out
     - 6.756
     - 0.606
     - 6.1 / 0.0
     - 7.1 / 0.0
   * - ``word_*`` out
     - 6.244
     - -0.873
     - 4.0 / 0.0
     - 6.6 / -1.0
   * - ``word_hold`` in
     - 1.044
     - -0.372
     - 3.0 / 0.0
     - 3.0 / -0.5
   * - ``bunch_*`` in
     - 1.804
     - -0.530
     - 4.0 / 0.0
     - 4.0 / -0.6

The partition's SDC was rebudgeted from this table with about 0.3 ns of margin
on the latest and 0.1 ns on the earliest delay, where the flat figure was
beyond the budget. Budgets that were already wider were kept. The routed
partition of these runs predates the new budgets.

Earlier run
~~~~~~~~~~~

On the sign-off runs' outputs (``make flat-timing``: both levels'
``layout/final.v`` and ``parasitics/CORNER.spef`` of 2026-12-23 and 2026-12-24)
every session failed::

   mode   corner        parasitics  setup ns  hold ns  setup TNS   hold TNS  clock     latency min  latency max  skew   verdict
   func   ss_100C_1v60  extracted   -1.849    -0.723   -68.701     -0.723    clk       3.448        7.836        3.787  FAIL
   func   ff_n40C_1v95  extracted   3.775     -0.360   0.000       -0.360    clk       1.274        2.846        1.394  FAIL
   ring   ss_100C_1v60  extracted   -0.869    -0.671   -7.933      -0.671    clk       3.448        7.836        3.787  FAIL
   ring   ff_n40C_1v95  extracted   4.100     -0.341   0.000       -0.341    clk       1.274        2.846        1.394  FAIL
   shift  ss_100C_1v60  extracted   -7.217    -1.425   -17087.083  -87.931   test_clk  5.583        10.241       3.787  FAIL
   shift  ff_n40C_1v95  extracted   4.099     -0.706   0.000       -46.475   test_clk  1.803        3.527        1.394  FAIL
   FLAT TIMING FAIL: 6 of 6 sessions failed

The main clock reaches a partition flop 7.836 ns after its source, against the
Specification's 5.5 ns. The paths behind these slacks have not been read yet.

Development inputs
~~~~~~~~~~~~~~~~~~

No final netlist or SPEF exists yet. Netlists were written from copies of the
placed and the clock-tree databases of both levels as they stood at 21:55 on
2026-12-23 (``3_place.odb`` and ``4_cts.odb`` of the main build) by
``checks/flat_netlist.tcl``, which leaves out cells with no signal pin as a
final netlist does::

   FLAT_DATABASE=DB.odb FLAT_NETLIST=DB.v [FLAT_ESTIMATE=DIR/ss_100C_1v60.spef] \
     openroad -no_init -exit checks/flat_netlist.tcl

Each session took 30 s without parasitics and 70 s with them. The placed
databases have no clock tree, so their propagated clocks are meaningless and
the figures only show that every step runs. The clock-tree databases with
placement estimates give the first flat view of the main clock. All figures
below are estimates, and none rests on extracted parasitics.

.. list-table:: Flat timing on development inputs (ss_100C_1v60 unless noted)
   :header-rows: 1

   * - Inputs
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
     - ``clk`` insertion, max (ns)
     - Skew (ns)
   * - Both levels placed, 6 sessions
     - none
     - -90.0
     - -10.8
     - 97.8 (no tree)
     - 19.5
   * - Both levels placed, ``func``
     - placement estimate
     - -185.6
     - -23.7
     - 195.3 (no tree)
     - 44.8
   * - Both levels after the tree, ``func``
     - placement estimate
     - -1.652
     - -0.939
     - 7.923
     - 4.555
   * - Both levels after the tree, ``func``, ff_n40C_1v95
     - placement estimate
     - +3.602
     - -0.476
     - 3.106
     - 1.769

After the tree, the late ``clk`` latency at ss_100C_1v60 is 3.37 to 6.06 ns at
the top's flops (mean 4.52 ns) and 6.49 to 7.92 ns at the partitions' flops
(mean 7.0 ns). The SRAM clock pins see 3.39 to 4.32 ns. The 5.5 ns limit is
missed by 2.4 ns in the partitions and by 0.56 ns at the top's latest flops.
The worst setup path crosses into a partition::

   u_colgroup_3/g_column[10].u_col_receiver/_43_/GATE (sky130_fd_sc_hd__sdlclkp_4)   17.52   19.17   -1.65 (VIOLATED)

It runs from ``col_valid[46]``, whose 5.6 ns input delay counts from the mean
clock arrival over the flops of both levels, to a clock gate inside the
partition. Note that this reference differs from the top's own sign-off run,
where the partition's flops are behind its Liberty view and are not counted.
The worst hold is a removal check on ``u_colgroup_3/u_ring_segment/ring_out_reg``
(-0.939 ns). In ``shift`` at ss_100C_1v60 the reset inputs miss their 10 ns
bound by 7.6 ns, at the top's flops and in the partitions alike. In ``ring``
2,321 column-receiver flops have no clock, because case analysis holds
``col_valid`` and so their clock gates at 0.

The placement estimate gives the serializer's clock net no parasitics, and the
annotation check reports it::

   FAIL  1 loaded nets are not annotated: u_serializer/clk_out

Failing inputs
~~~~~~~~~~~~~~

Each run below used ``--modes func`` and one corner, and ended with
``FLAT TIMING FAIL`` and exit code 1. The damaged copies were made in
``build/flat/bad`` and are not kept.

A top netlist with ``u_colgroup_2`` changed to a cell ``colgroup_abstract``
(``sed 's/^ colgroup u_colgroup_2 / colgroup_abstract u_colgroup_2 /'``)::

   FAIL  link: quokka_eoc is not linked: Warning 199: .../quokka_eoc_unlinked.v line 36398, module colgroup_abstract not found for instance u_colgroup_2.

A partition parasitics folder holding only ``ss_100C_1v60.spef``, timed at
ff_n40C_1v95::

   FAIL  parasitics .../parasitics_ss_only/ff_n40C_1v95.spef is missing

A partition netlist cut down to its ports and wires::

   FAIL  u_colgroup_0 holds no cell: the partition netlist is a stub

Until the first run, the link check read only the error of ``link_design``,
which does not raise one for a missing module, so the session stopped later
with ``Error: 1570 No network has been linked`` and no verdict. The check now
also needs the linked design to answer a query. The latency of a flop clocked on
the falling edge was also first taken in mixed units, which put the SRAM clock
pins 6.24 ns late. The clock edge is now subtracted in seconds before the
conversion.

IR drop of both levels
----------------------

``checks/ir_total.py`` reads the drop of each supply net from both levels'
sign-off ``report.json`` (the ``drop/NET`` items of the check ``ir`` and the
figure ``ir_drop_pct``), adds them net by net and holds each level to its
``ir_drop_pct`` from the limits files (2% and 1%) and the sum to 3%::

   checks/ir_total.py build/signoff/quokka_eoc/report.json build/signoff/colgroup/report.json

No sign-off run has computed a drop yet, so it was run only on the reports in
``tests/cases/ir_total``. The pair ``quokka_eoc.json`` and ``colgroup.json``
passes with 2.40% on ``VPWR``. ``colgroup_over.json`` fails::

   FAIL  VPWR in the partition 1.500 % within 1.0 %
   FAIL  VPWR in total 3.100 % within 3.0 %
   IR TOTAL FAIL: 2 failed

``colgroup_no_ir.json``, a report whose ``ir`` check could not run, fails on
the missing figure::

   FAIL  colgroup has the figure ir_drop_pct (None)

Final utilization
-----------------

The floorplan check now prints the placed utilization as sign-off's
``utilisation_pct`` counts it (cells with a signal pin, taps and macros over
the core). At the top it also prints the figure with the partitions' footprints
taken out of both the area and the core, which is how the 45% target is
defined. These lines are for information, and the targets remain the starting
figures. On the databases above:

.. list-table::
   :header-rows: 1

   * - Database
     - Utilization
   * - Partition, placed
     - 52.5%
   * - Top, placed, without the partitions
     - 46.9%
   * - Top, placed, partitions as macros
     - 60.5%
   * - Top, after the tree, without the partitions
     - 48.9%

Flat timing of top run 21
-------------------------

``make flat-timing`` on the sign-off netlists and parasitics of partition run
9 and top run 21 (``build/flat/final/summary.txt``, excerpt)::

   mode   corner        setup ns  hold ns  latency min  latency max  verdict
   func   ss_100C_1v60  0.072     0.384    3.201        5.015        PASS
   func   ff_n40C_1v95  4.090     0.053    1.162        1.799        PASS
   ring   ss_100C_1v60  0.072     0.384    3.201        5.015        PASS
   ring   ff_n40C_1v95  4.090     0.053    1.162        1.799        PASS
   shift  ss_100C_1v60  1.931     0.186    -            -            FAIL
   shift  ff_n40C_1v95  7.222     0.023    -            -            FAIL

   func ss_100C_1v60: 5.015 ns at u_merge_unit/g_engine[2].u_head_engine/slot_start[1][2]_reg/CLK;
   top 5.015, partitions 4.715; 21326 flops, 0 stopped by case analysis

The main clock now reaches every flop within 5.5 ns. Both shift sessions
stopped with ``Error 2200: flat_timing.tcl line 1, get_property object is
null``, because the script read the period of ``clk``, which shift mode does
not have. With that read guarded, the shift sessions were run again on the
same data (``--modes shift``) and pass::

   flat: shift ss_100C_1v60 PASS: setup 1.931 ns, hold 0.186 ns
   flat: shift ff_n40C_1v95 PASS: setup 7.222 ns, hold 0.023 ns

The column-input hold that case 4 of the second design review asks about is
+0.234 ns at ff_n40C_1v95 (``scan_in[2]`` into the arbiter), and the column bus
itself is not the worst path in.

On top run 22 with partition run 9, ``make flat-timing`` passes in all six
sessions (func and ring setup +0.072 ns at ss_100C_1v60 and hold +0.053 ns at
ff_n40C_1v95, shift setup +2.022 ns and hold +0.026 ns, insertion 5.015 ns),
and ``make scan-check``, ``make four-state-check`` and ``make ir-total`` (VPWR
0.790% with both levels added) pass.

On top run 24 with partition run 9, ``make own-checks`` passes: arbiter
equivalence, scan shift on both chains of the partition and all ten of the
top, four-state, and flat timing in all six sessions (func and ring setup
+0.072 ns at ss_100C_1v60 and hold +0.053 ns at ff_n40C_1v95, shift setup
+1.855 ns and hold +0.031 ns). The main clock's worst insertion is 5.491 ns at
``u_hit_buffer_2/read_data[27]_reg`` at ss_100C_1v60, 9 ps inside the 5.5 ns
limit, since the moved branch buffers of run 23 lengthened the path to the hit
buffers' read registers (5.015 ns on run 22). ``make ir-total`` gives 0.786%
for VPWR with both levels added.
