Spare cells and the partition's shift margin (partition run 10, top run 30)
===========================================================================

Release 1.2 builds both levels again with spare clusters in their base layers
(``doc/floorplan.rst``, Spare cells). The partition is rebuilt anyway, so its
flow also gets a larger hold margin on the paths between its two clock pins
in shift. RTL, model and testbench are those of release 1.1.

Spare clusters
--------------

The spare step runs after global placement and scan stitching. Its log in
partition run 10 and top run 30::

   spares: 17047 cells, 4354 registers, aiming at 28 clusters of 12 cells
   spares: 33 clusters, farthest register 84.7 um from a centre
   spares: placed 33 clusters, 396 cells

   spares: 49 clusters, farthest register 126.0 um from a centre
   spares: placed 49 clusters, 588 cells

The first version placed every cluster on a register. In a scratch run on the
top of release 1.1 that left ``u_hit_buffer_0/read_pending_reg``, 9 um below
an SRAM, with no anchor within reach, because every register near it lay in
the SRAM's 25 um clearance. Anchors now include a 40 um grid of points clear of
the SRAMs, the serializer and the channels. The first attempt of top run 30
then stopped after its 30 moving rounds (``spares: a register lies 171.581 um
from the nearest cluster``), because each round's new centre moved away to
denser registers. A register still out of reach after those rounds now gets a
centre at its nearest anchor that no longer moves. The partition's clusters,
which the rounds had already brought within reach, are the same as before
that change.

On the placed databases, ``make colgroup-checks`` and ``make
quokka_eoc-checks`` give::

   info  spare area 3427 um2, 0.96% of the core
   pass  33 spare clusters, 396 cells, 2.32% of 17047 cells
   pass  every register within 100 um of a complete cluster (farthest 95.1 um, g_column\[9\].u_col_queue/slot_record\[1\]\[92\]_reg)

   info  spare area 5089 um2, 0.09% of the core
   pass  49 spare clusters, 588 cells, 2.19% of 26869 cells
   pass  every register within 150 um of a complete cluster (farthest 133.6 um, u_merge_unit/g_engine\[3\].u_head_engine/slot_start\[4\]\[8\]_reg)

Shift hold between the partition's clock pins
---------------------------------------------

Flat timing of release 1.1 found its least hold, +0.009 ns in shift at
ff_n40C_1v95, from ``status_holding[2]`` to ``status_register[2]`` in
partition 3's ring segment. The same path had +0.192 ns in the partition's
own sign-off. Flat, its capture clock came 0.210 ns after its launch clock
(1.824 against 1.614 ns), where the partition alone had them 0.005 ns apart,
so the top delivers ``ring_clk`` about 0.2 ns after ``clk`` at that partition
in shift. The partition's flow repaired paths between its two clock pins only
to the common 0.05 ns margin, so nothing covered that offset.

The flow's shift stand-in in ``constraints/colgroup/main.sdc`` now puts a
clock on each clock pin, ``test_clk`` on ``clk`` and ``test_ring_clk`` on
``ring_clk``, with 0.35 ns of hold uncertainty between them in both directions
and 0.05 ns within each. The tree step's hold repair then met those paths with
0.30 ns more. The sign-off constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (partition sign-off)
     - Run 9 (release 1.1)
     - Run 10
   * - ``status_holding[2]`` to ``status_register[2]``, shift, ff
     - +0.192 ns
     - +0.558 ns
   * - Hold buffers of the tree step
     - 
     - 1,219 (1,267 endpoints before repair)
   * - Setup, func, ss_100C_1v60
     - +0.063 ns
     - +0.400 ns
   * - Hold, func, ff_n40C_1v95
     - +0.029 ns
     - +0.033 ns
   * - Hold, shift, ff_n40C_1v95
     - +0.050 ns
     - +0.045 ns
   * - Clock-pin slew, tt_025C_1v80
     - 125.9 ps
     - 128.8 ps
   * - Port skew
     - 0.181 ns
     - 0.255 ns
   * - Cell area
     - 211,151 um2
     - 214,467 um2
   * - Power, workload
     - 9.45 mW
     - 9.50 mW

The row of run 9's hold buffers is empty, because its tree-step log was not
kept. The setup gain comes from the new placement, not from the margin. The
cell area rose by 3,316 um2, less than the spares' own 3,427 um2, so the
larger hold repair shows no net cost in area against run 9's placement, and
the workload power rose by 0.05 mW.

Antenna ECO of the partition
----------------------------

Run 10's five antenna rounds left one net, and the partition's first
``signoff run`` failed on it::

   fail nets: 1 nets break an antenna rule: net1368 on met3 at u_column_arbiter/column_key[49]_reg/D (ratio 7714.89, at most 6955.64)

The net runs 743 um from a placement buffer to ``column_key[49]``, and the
rounds had already put 23 diodes on it. A jumper round
(``repair_antennas -jumper_only``) found nothing to do. The new stage
``colgroup-antenna`` (``flow/colgroup/antenna_eco.tcl``) reads the routed
partition, splits each net that still breaks the rule with a ``buf_4`` halfway
between its driver and its farthest load, places only that buffer, and routes
the two nets again::

   antenna eco: net1368 split at (777.4, 73.7) um, 743 um from its driver to its farthest load
   [INFO ANT-0002] Found 0 net violations.
   antenna eco: 1 nets, written to .../5_route.odb

The partition's ``signoff run --record`` then ended ``SIGNOFF PASS colgroup:
28 passed``.

Top runs 30 and 31
------------------

Top run 30 is the top of release 1.1's flow with its spare clusters, on
partition run 10's views. Its clock ECO made 6 edits, and its ``signoff run``
passed every check. Its second ECO pass (``make quokka_eoc-eco-again``) found
one more edit and failed::

   clock eco: leaf clock_group10846 drives 11 pins up to 139.1 ps
   clock eco: clock_group10846 loses 0 dummy loads
   clock eco: 1 edits, written to .../again.odb
   quokka_eoc-eco-again: the second pass changed the design

The first pass had found the same group buffer at 138.4 ps, over the stage's
135 ps limit but less than 5 ps over, so it only took away its dummy loads. It
had none, and it was already a ``clkbuf_16``, so the edit changed nothing and
the leaf stayed over the limit. The stage now also splits such a leaf, since
nothing else it does would change it. Run 31 is run 30 with that ECO::

   clock eco: clock_group10846 split, 6 of 11 pins to clock_group10846_split
   clock eco: 6 edits

and its second pass ends ``clock eco: 0 edits``.

The first ``signoff run --record`` of run 31 failed ``lvs`` and ``levels``
(``nothing shows that this macro is clean``, ``no run of its own has judged
this GDS``), because a ``signoff run --only record`` of the partition without
its own ``--out``, started by mistake at the same time, had emptied
``build/signoff/colgroup``. The partition's full run was repeated (SIGNOFF
PASS), and the top's run after it ended ``SIGNOFF PASS quokka_eoc: 30
passed``.
