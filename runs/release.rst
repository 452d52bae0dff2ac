Release records
===============

Each release is named by its commit, and ``git checkout COMMIT`` in a fresh
clone followed by ``make signoff`` rebuilds it. Every entry of a release's
record is filled from its release run and from nothing else. Figures from
earlier runs are in the run records they came from.

Release 1.3
-----------

Release 1.3 lowers the strip's power at the workload (``runs/power.rst``). Its
RTL changes the SRAM wrapper and the trigger store (``doc/specification.rst``,
RTL freeze), its flow places the SRAM read capture registers under their data
pins, holds both outlines at release 1.2's rows, keeps the SRAM port gates on
their leaf buffers and runs the antenna stage on the top too. The testbench
equals the locked copy, and the partition is release 1.2's run 10. Its record
of figures was written by ``signoff run --record`` on both levels of the
development folder before the release commit, and the release commit carries
it. The release commit is e402ca7. Its clean ``make signoff`` in a fresh clone
ended with every step passed, and ``make handoff`` and ``signoff run
--release`` on both levels passed after it (Release run, below). CI passed at
e402ca7 in 981 s, and again at 65d3cb1, after the idle target's change and
the release record, in 931 s.

Figures
~~~~~~~

Release 1.2 is top run 31 on partition run 10. Release 1.3 is top run 35 on
partition run 10, read from the development folder's ``signoff run --record``
of each level, from flat timing on those runs' netlists and parasitics
(``build/flat/final``), from ``make ir-total``, the power breakdown, the idle
targets and ``make quokka_eoc-sram-margin``. All figures are at ss_100C_1v60
unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Release 1.2
     - Release 1.3
   * - Strip power, workload, tt_025C_1v80
     - aim 117 mW
     - 130.32 mW
     - 113.47 mW
   * - Partition power, workload
     -
     - 9.495 mW
     - 9.495 mW
   * - SRAM view's clock-edge power, six SRAMs
     -
     - 26.72 mW
     - 14.23 mW
   * - Top's own cells: clock network, sequential, combinational
     -
     - 10.43, 8.20, 10.92 mW
     - 8.64, 6.42, 10.13 mW
   * - Top's largest units: clock network, column bus port buffers, head engines, hit-buffer writers, merge unit, trigger store
     -
     - 10.43, 3.89, 3.94, 2.08, 2.10, 2.32 mW
     - 8.64, 3.90, 3.82, 2.27, 2.19, 0.49 mW
   * - Partition's largest units: clock network, column bus delay cells, arbiter, queues
     -
     - 2.75, 2.73, 1.09, 0.84 mW
     - the same (partition run 10)
   * - Strip power, idle / partition power, idle
     -
     - 92.09 / 3.230 mW
     - 70.72 / 3.230 mW (with the SRAM model's power-up contents, ``runs/power.rst``, Idle power)
   * - Setup, worst of func and ring, partition / top
     - 0 ns
     - +0.400 / +0.425 ns
     - +0.400 / +0.174 ns
   * - Hold, worst of every mode and corner, partition / top
     - 0 ns
     - +0.033 / +0.063 ns
     - +0.033 / +0.112 ns
   * - Flat timing, six sessions
     - every session passes, least hold +0.031 ns
     - PASS, least hold +0.048 ns (func and shift, ff)
     - PASS, least hold +0.049 ns (func, ring and shift, ff)
   * - Flat main-clock insertion, latest flop
     - 5.5 ns, aim 5.2 ns
     - 5.058 ns
     - 5.012 ns, no flop over 5.2 ns (SRAM clock pins up to 4.530 ns)
   * - ``clk`` port skew, func / ring
     - 0.5 ns, aim 0.4 ns
     - 0.284 / 0.139 ns
     - 0.334 / 0.136 ns
   * - ``test_clk`` port skew, shift
     - 1.5 ns, aim 1.2 ns
     - 0.977 ns
     - 0.383 ns
   * - Clock-pin slew, tt_025C_1v80, top / partition
     - 150 ps, aim 140 ps
     - 132.28 / 128.8 ps
     - 135.0 / 128.8 ps
   * - Partition port budgets, flat (column earliest, bunch earliest, word latest)
     - -0.5, -0.6, 6.6 ns
     - -0.316, -0.525, 5.981 ns
     - -0.202, -0.203, 6.003 ns
   * - Lane setup (ss) / hold (ff)
     - 0 ns
     - +4.737 / +0.810 ns
     - +4.722 / +0.911 ns
   * - IR drop, VPWR, top with the partition's added
     - 2%
     - 0.789%
     - 0.757%
   * - Spare clusters, partition / top
     - about 2% of the cells
     - 33 (396 cells, 2.3%) / 49 (588 cells, 2.2%)
     - 33 (396 cells, 2.3%) / 51 (612 cells, 2.3%)
   * - Farthest register from a complete cluster, partition / top
     - 100 / 150 um
     - 95.1 / 133.6 um
     - 95.1 / 137.4 um
   * - ``make colgroup-eco-rehearsal`` / ``make colgroup-eco-unmappable``
     - seven checks pass / the stage fails
     - pass (2 registers on 4 spares) / fails, nearest mux2 106.6 um
     - pass (7 checks, setup +0.401 ns, hold +0.033 ns) / fails, nearest mux2 106.6 um
   * - SRAM read capture slack at derate 1.10 / multiplier at zero slack
     -
     - +2.265 ns / 6.70
     - +4.987 ns / 13.82
   * - Mutants all / control, partition and top
     - 85% / 70%
     - 100 / 95%, 96.7 / 100%
     - 100 / 95%, 96.7 / 100%
   * - Coverage lines / branches, top
     - 90%
     - 100 / 98.3%
     - 100 / 98.3%
   * - Routing, antennas, DRC, LVS
     - clean
     - clean
     - clean at both levels

The bench's ``hit_buffer_peak_words`` figure is 214 in both sign-off runs of
release 1.3 against 213 in release 1.2. The write port's clock now comes
through its gate, and the bench counts a write and a release in the same time
step in the other order. This rests on reading the bench's counting code; every
run still passes and the cycle counts (11 cycles to the hit buffer, 4.000
cycles per record) are unchanged.

Release run
~~~~~~~~~~~

The release commit is e402ca7, which carries the record. The release run
followed the procedure of release 1.2 (below) at e402ca7: one ``make signoff``
in a fresh clone beside the development checkout, with an empty ``build/``
folder, an empty HOME and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PDK``
and ``PYTHON_EXE`` in the environment, at ``nice`` 5, then ``make handoff``,
and ``signoff run --release`` on both levels in the same clone. A first
attempt, started on 2026-12-26 at 09:33, ended with the session that started
it before the top's flow had finished, and was not used. The run of
2026-12-26 started at 10:34 and ran without a stop, with no file of the clone
changed. The partition's ``--release`` run started at 12:10, after the
partition's sign-off inside ``make signoff`` had passed, and the top's at
12:40, once the top's had; ``make handoff`` followed ``make signoff``. The
idle targets and the ECO rehearsal are not part of ``make signoff``.

.. list-table:: ``make signoff`` of e402ca7 (times from the files' dates)
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Partition to GDS and views
     - 11:15
     - netlist, LEF and the three Liberty views identical to partition run 10;
       33 spare clusters; ``antenna eco: 1 nets`` (net1368, as in run 10)
   * - Partition ``signoff run``, beside the top's flow
     - 11:30
     - ``SIGNOFF PASS colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``, record 20 of 20
   * - Top to GDS (51 spare clusters, antenna stage 0 nets, clock ECO with 12 edits, final)
     - 12:07
     - netlist identical to top run 35
   * - Top ``signoff run``
     - 12:40
     - ``SIGNOFF PASS quokka_eoc: 31 passed; not applicable: frozen, rebuilt, faults``, record 20 of 20
   * - Proofs, floorplan and supply checks, scan shift, four-state, flat timing, IR total, ECO second pass
     - 12:52
     - all PASS; flat timing 6 sessions as in the figures above (setup +0.174 ns, hold +0.049 ns, insertion 5.012 ns); ``clock eco: 0 edits``
   * - Whole pass
     - 12:52 (2:18:43)
     - ``make signoff: every step passed``
   * - ``make handoff``
     - 12:54
     - ``HANDOFF PASS``, 367 MB, manifest of 129 lines naming commit e402ca7 with no tracked file modified

.. list-table:: Release runs of e402ca7
   :header-rows: 1

   * - Level
     - Ended (UTC)
     - Last line
   * - ``colgroup``
     - 12:22
     - ``SIGNOFF PASS colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``
   * - ``quokka_eoc``
     - 12:58
     - ``SIGNOFF PASS quokka_eoc: 31 passed; not applicable: frozen, rebuilt, faults``

The lock check applied and passed in every run, and each ``record`` check
passed 20 of 20 items. ``signoff/pending`` is empty and the repository has
no ``tb/pending``, so no item stands open. The development checkout's ``signoff run --record`` runs of partition
run 10 and top run 35 gave 28 and 30 passed with the record check not
applicable, since they wrote the record; the clean runs judge it against the
committed record and count 29 and 31.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of both levels, a metal-only
ECO stage with its rehearsal, the partition's hold margin between its clock
pins in shift, the partition's antenna ECO stage and a fix of the top's clock
ECO (``runs/spare_cells.rst``, ``runs/colgroup/metal_eco.rst``). RTL, model
and testbench are those of release 1.1, and the testbench equals the locked
copy. Its record of figures was written by ``signoff run --record`` on both
levels of the development folder before the release commit, and the release
commit carries it.

Figures
~~~~~~~

Release 1.1 is top run 29 on partition run 9. Release 1.2 is top run 31 on
partition run 10, read from the development folder's ``signoff run --record``
of each level, from flat timing on those runs' netlists and parasitics
(``build/flat/r31``) and from ``make ir-total``. All figures are at
ss_100C_1v60 unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Release 1.1
     - Release 1.2
   * - Spare clusters, partition / top
     - about 2% of the cells
     - none
     - 33 (396 cells, 2.3%) / 49 (588 cells, 2.2%)
   * - Farthest register from a complete cluster, partition / top
     - 100 / 150 um
     -
     - 95.1 / 133.6 um
   * - Setup, worst of func and ring, partition / top
     - 0 ns
     - +0.063 / +0.383 ns
     - +0.400 / +0.425 ns
   * - Hold, worst of every mode and corner, partition / top
     - 0 ns
     - +0.029 / +0.098 ns
     - +0.033 / +0.063 ns
   * - Flat timing, six sessions
     - every session passes
     - PASS, least hold +0.009 ns (shift, ff)
     - PASS, least hold +0.048 ns (func and shift, ff)
   * - Flat shift hold, ``status_holding[2]`` to ``status_register[2]``, partition 3, ff
     - aim +0.031 ns (release 1.0)
     - +0.009 ns
     - above +0.048 ns, not among the 20 worst hold endpoints; +0.558 ns in the partition alone
   * - Flat main-clock insertion, latest flop
     - 5.5 ns, aim 5.2 ns
     - 4.895 ns
     - 5.058 ns
   * - Flops later than 5.2 ns, flat
     - aim 0
     - 0
     - 0
   * - ``clk`` port skew, func / ring
     - 0.5 ns, aim 0.4 ns
     - 0.225 / 0.095 ns
     - 0.284 / 0.139 ns
   * - ``test_clk`` port skew, shift
     - 1.5 ns, aim 1.2 ns
     - 1.019 ns
     - 0.977 ns
   * - Clock-pin slew, tt_025C_1v80, top / partition
     - 150 ps, aim 140 ps
     - 133.46 / 125.9 ps
     - 132.28 / 128.8 ps
   * - Partition port budgets, flat (column earliest, bunch earliest, word latest)
     - -0.5, -0.6, 6.6 ns
     - -0.295, -0.278, 5.677 ns
     - -0.316, -0.525, 5.981 ns
   * - Lane setup (ss) / hold (ff)
     - 0 ns
     - +4.660 / +0.854 ns
     - +4.737 / +0.810 ns
   * - IR drop, VPWR, top with the partition's added
     - 2%
     - 0.786%
     - 0.789%
   * - Top clock power, workload, tt_025C_1v80
     -
     - 10.24 mW
     - 10.43 mW
   * - Partition power / strip power, workload
     -
     - 9.45 / 129.9 mW
     - 9.50 / 130.3 mW
   * - Routing, antennas, DRC, LVS
     - clean
     - clean
     - clean at both levels

The spares hold 396 cells and 3,427 um2 in the partition (0.96% of its core)
and 588 cells and 5,089 um2 at the top. Their power is leakage only, because
every input is tied, and the workload power above includes it. By cell count
they take about 2% of each level's leakage, which is 0.09 uW for the whole
partition at tt_025C_1v80, so their share of the workload power is far below
0.01 mW. The partition's 0.05 mW and the strip's 0.4 mW more than in release
1.1 come from the new placement, tree and hold buffers.

Release run
~~~~~~~~~~~

The release commit is bf880e0, which carries the record. The release run is
one ``make signoff`` in a fresh clone at bf880e0 beside the development
checkout, so that the lock check finds the locked limits, with an empty
``build/`` folder, an empty HOME and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PDK`` and ``PYTHON_EXE`` in the environment, at ``nice`` 5,
then ``make handoff``, and ``signoff run --release`` on both levels in the
same clone::

   git clone REPOSITORY quokka-eoc && cd quokka-eoc && git checkout bf880e0
   HOME=$(mktemp -d) make signoff > make_signoff.log 2>&1
   make handoff > make_handoff.log 2>&1
   signoff run signoff/colgroup.toml --release -j 4 --out build/release/colgroup
   signoff run signoff/quokka_eoc.toml --release -j 8 --out build/release/quokka_eoc

The run of 2026-12-26 followed this procedure without a stop and with no file
of the clone changed. The partition's ``--release`` run started once the
partition's sign-off inside ``make signoff`` had passed, and the top's once the
top's had, so both ran beside the own checks. CI ran beside the clean run from
01:47 to 02:02 (``.ci/run`` at bf880e0, 907 s, passed).

.. list-table:: ``make signoff`` of bf880e0
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Partition to GDS and views
     - 02:20
     - netlist, LEF and the three Liberty views identical to partition run 10;
       ``antenna eco: 1 nets`` (net1368, as in run 10)
   * - Partition ``signoff run``, beside the top's flow
     - 02:33
     - ``SIGNOFF PASS colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``, record 20 of 20
   * - Top to GDS (49 spare clusters, clock ECO with 6 edits, final)
     - 03:10
     - netlist identical to top run 31
   * - Top ``signoff run``
     - 03:41
     - ``SIGNOFF PASS quokka_eoc: 31 passed; not applicable: frozen, rebuilt, faults``, record 20 of 20
   * - Proofs, floorplan and spare checks of both levels, scan shift, four-state, flat timing, IR total, ECO second pass
     - 03:54
     - all PASS; flat timing 6 sessions as in the figures above; ``clock eco: 0 edits``
   * - Whole pass
     - 03:54 (2:12:05)
     - ``make signoff: every step passed``
   * - ``make handoff``
     - 03:56
     - ``HANDOFF PASS``, 369 MB, manifest of 129 lines naming commit bf880e0 with no tracked file modified

.. list-table:: Release runs
   :header-rows: 1

   * - Level
     - Ended (UTC)
     - Last line
   * - ``colgroup``
     - 03:53
     - ``SIGNOFF PASS colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``
   * - ``quokka_eoc``
     - 04:08
     - ``SIGNOFF PASS quokka_eoc: 31 passed; not applicable: frozen, rebuilt, faults``

The lock check applied and passed in every run. No row of ``signoff/pending``
or ``tb/pending`` is open. The metal-only ECO rehearsal is not part of ``make
signoff``. It ran as ``make colgroup-eco-rehearsal`` in the development
checkout on partition run 10, whose netlist and views the release run rebuilt
identically.

Release 1.1
-----------

Release 1.1 changes the top's clock tree and its clock ECO stage. RTL, model,
testbench and the partition's flow inputs are those of release 1.0, and the
testbench equals the locked copy. Its build inputs are those of commit
4884a9c. Its record of figures is in commit 6ceb596, so ``git checkout
6ceb596`` rebuilds release 1.1 with its record check passing. No clean ``make
signoff`` of 6ceb596 itself was made.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - 4884a9c
   * - Changes against release 1.0
     - the top's tree hook (split nets, delay towards the partitions, ring
       tree aligned in shift), the computed clock ECO stage and its second
       pass, script style, ``MAX_REPAIR_ANTENNAS_ITER_DRT`` dropped from both
       ``config.mk``
   * - RTL freeze commit
     - ``fa859cd``

Figures
~~~~~~~

Release 1.0 is top run 24 on partition run 9, read from its release run.
Release 1.1 is top run 29 on partition run 9, read from the development
folder's ``signoff run`` and flat timing of that run (``--out
build/signoff-r29``, ``build/flat/r29``). The clean run below rebuilt it with
identical netlists, and its flat timing and sign-off gave the same figures. All
figures are at ss_100C_1v60 unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Release 1.0
     - Release 1.1
   * - Flat main-clock insertion, latest flop
     - 5.5 ns, aim 5.2 ns
     - 5.491 ns
     - 4.895 ns
   * - Flops later than 5.2 ns, flat
     - aim 0
     - 469
     - 0
   * - ``clk`` port skew, func / ring
     - 0.5 ns, aim 0.4 ns
     - 0.342 / 0.342 ns
     - 0.225 / 0.095 ns
   * - ``test_clk`` port skew, shift
     - 1.5 ns, aim 1.2 ns
     - 1.413 ns
     - 1.019 ns
   * - Clock-pin slew, tt_025C_1v80, top / partition
     - 150 ps, aim 140 ps
     - 147.99 / 125.9 ps
     - 133.46 / 125.9 ps
   * - Top setup / hold, worst of every mode
     - 0 ns
     - +0.592 / +0.120 ns
     - +0.383 / +0.098 ns
   * - Partition setup / hold
     - 0 ns
     - +0.063 / +0.029 ns
     - the same partition
   * - Flat timing, six sessions
     - every session passes
     - PASS, least hold +0.031 ns (shift, ff)
     - PASS, least hold +0.009 ns (shift, ff)
   * - Top less partition flop mean, flat
     - -0.3 to +0.3 ns
     - +0.40 ns
     - -0.02 ns
   * - Bunch inputs, earliest external delay
     - budget -0.6 ns
     - -0.080 ns
     - -0.278 ns
   * - Column inputs, earliest / top hold at ff
     - budget -0.5 ns / 0 ns
     - -0.213 / +0.657 ns
     - -0.295 / +0.544 ns
   * - Lane setup (ss) / hold (ff)
     - 0 ns
     - +4.409 / +0.916 ns
     - +4.660 / +0.854 ns
   * - Top clock power, workload, tt_025C_1v80
     -
     - 9.94 mW
     - 10.24 mW
   * - Strip power, workload
     -
     - 129.6 mW
     - 129.9 mW

Release run
~~~~~~~~~~~

The release run is one ``make signoff`` in a fresh clone at 4884a9c beside
the development checkout, so that the lock check finds the locked limits, with
an empty ``build/`` folder, an empty HOME and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PDK`` and ``PYTHON_EXE`` in the environment, at ``nice`` 5,
followed by ``make handoff`` and ``signoff run --release --record`` on both
levels in the same clone::

   git clone REPOSITORY quokka-eoc && cd quokka-eoc && git checkout 4884a9c
   HOME=$(mktemp -d) make signoff > make_signoff.log 2>&1
   make handoff > make_handoff.log 2>&1
   signoff run signoff/colgroup.toml --release --record -j 4 --out build/release/colgroup
   signoff run signoff/quokka_eoc.toml --release --record -j 4 --out build/release/quokka_eoc

The run of 2026-12-25 followed this procedure without a stop and with no
file of the clone changed, at ``nice`` 5 with 4 threads for every step and 8
for detailed routing. CI ran beside it from 19:32 to 19:47.

.. list-table:: ``make signoff`` of 4884a9c
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Partition to GDS and views
     - 19:37
     - netlist and LEF identical to partition run 9
   * - Partition ``signoff run``, beside the top's flow
     - 19:49
     - ``SIGNOFF PASS colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``
   * - Top to GDS (tree step, global and detailed routing, clock ECO with 4 edits, final)
     - 20:24
     - netlist identical to top run 29
   * - Top ``signoff run``
     - 20:54
     - ``SIGNOFF FAIL quokka_eoc (not signed off): 30 passed; failed: record``
   * - Arbiter and late_pending proofs, scan shift, four-state, flat timing, IR total, ECO second pass
     - 21:05
     - all PASS; flat timing 6 sessions, 4.895 ns insertion; ``clock eco: 0 edits``
   * - Whole pass
     - 21:05 (2:05:52)
     - ``make signoff: failed: run quokka_eoc``
   * - ``make handoff``
     - 21:13
     - ``HANDOFF PASS``, manifest naming commit 4884a9c with no tracked file modified

The top's only failed check is the record: its figures were compared with
``runs/signoff.csv`` at 4884a9c, which still held release 1.0's (the first
item out was ``excepted_endpoints: 3922, recorded as 3912``). The release's
figures were not recorded in the development folder before the clean run, so
the clean run itself had to record them. The sign-off tool refuses
``--release`` and ``--record`` in one run (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so each
level got a ``--record`` run and then a ``--release`` run in the clone, with
4 threads for the partition and 8 for the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Ended (UTC)
     - Last line
   * - ``colgroup``
     - ``--record``
     - 21:42
     - ``SIGNOFF PASS colgroup: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record``
   * - ``quokka_eoc``
     - ``--record``
     - 21:46
     - ``SIGNOFF PASS quokka_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - ``colgroup``
     - ``--release``
     - 21:54
     - ``SIGNOFF PASS colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``
   * - ``quokka_eoc``
     - ``--release``
     - 22:06
     - ``SIGNOFF PASS quokka_eoc: 31 passed; not applicable: frozen, rebuilt, faults``

The record changed only the top's rows of ``runs/signoff.csv`` (cell area,
excepted and timed endpoints, hold and setup slack, power, wire length), and
that file is committed from the clone. The lock check applied and passed in
every run, because the clone stood beside the development checkout. No row of
``signoff/pending`` or ``tb/pending`` is open. Both levels are therefore
signed off for release 1.1 at commit 4884a9c, with ``runs/signoff.csv`` of the
record commit.

Not run or open for release 1.1:

* The ``make signoff`` of the clone reports the top as failed, because it ran
  before the record. The release rests on the ``--release`` runs that
  followed in the same clone, with no other file changed.
* No ``[[fault]]`` is listed, so the sign-off's fault check did not apply.
* The least flat hold is +0.009 ns (shift, ff_n40C_1v95, inside partition 3),
  and the top's worst setup +0.383 ns.
* The top's Liberty has no arcs for ``clk``, and the SRAMs have a typical view
  only, as in release 1.0.

Release 1.0
-----------

Release commit
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - 8036c5b
   * - Build inputs
     - those of commit c99b721. The commits between c99b721 and 8036c5b
       change only records and documents
   * - Commit date of c99b721 (UTC)
     - 2026-12-25 02:13
   * - RTL freeze commit
     - ``fa859cd``
   * - Tracked files modified in the release checkout
     - none

Release run
~~~~~~~~~~~

The release stands on one ``make signoff`` in a fresh clone at the release commit, with
an empty ``build/`` folder and an empty HOME, followed by ``make handoff`` and
``signoff run --release`` on both levels in the same clone, with no file
changed in between::

   git clone REPOSITORY quokka-eoc && cd quokka-eoc && git checkout 8036c5b
   HOME=$(mktemp -d) make signoff > make_signoff.log 2>&1
   make handoff > make_handoff.log 2>&1
   signoff run signoff/colgroup.toml --release -j 4 --out build/release/colgroup
   signoff run signoff/quokka_eoc.toml --release -j 4 --out build/release/quokka_eoc

The run of 2026-12-25 followed this procedure without a stop. The steps and
their times are in ``runs/make_signoff.rst`` ("Release run of 2026-12-25,
uninterrupted"). An earlier pass, which was stopped and continued at another
commit, is described there as well.

.. list-table:: ``make signoff``
   :header-rows: 1

   * - Item
     - Value
   * - Started (UTC)
     - 2026-12-25 03:42
   * - Wall-clock time
     - 2:21:28
   * - Last line
     - ``make signoff: every step passed``
   * - Threads
     - 8 for detailed routing, 4 for every other step, at ``nice`` 5

.. list-table:: Sign-off verdict per level
   :header-rows: 1

   * - Level
     - Verdict
     - Checks failed
     - Rows in ``signoff/pending``
     - Run folder
   * - ``colgroup``
     - ``SIGNOFF PASS colgroup: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults``
     - none
     - none
     - ``build/signoff/colgroup``
   * - ``quokka_eoc``
     - ``SIGNOFF PASS quokka_eoc: 30 passed; not applicable: lock, frozen, rebuilt, faults``
     - none
     - none
     - ``build/signoff/quokka_eoc``

The verdicts are the last lines of the two ``signoff run``\ s, and no row of
``signoff/pending`` remains. The design is signed off only if both levels end
in SIGNOFF PASS and every script below passes. Otherwise a release goes out
from the best routed database, and the README says that it is not signed off.

Own scripts
~~~~~~~~~~~

``make signoff`` runs the first four after both ``signoff run``\ s. ``make
handoff`` runs after it.

.. list-table::
   :header-rows: 1

   * - Command
     - Script
     - Last line
     - Main figures
   * - ``make scan-check``
     - ``checks/scan_shift.py``
     - ``SCAN SHIFT PASS: 10 chains of quokka_eoc``
     - 2 partition chains, 10 top chains of 2,177 to 2,179 flops, all shifted
   * - ``make four-state-check``
     - ``checks/four_state.sh``
     - ``FOUR STATE PASS``
     - RTL and both final netlists
   * - ``make flat-timing``
     - ``checks/flat_timing.py``
     - every session PASS
     - func and ring setup +0.072 ns (ss), hold +0.053 ns (ff); shift setup +1.855 ns, hold +0.031 ns; ``clk`` insertion 5.491 ns at ss
   * - ``make ir-total``
     - ``checks/ir_total.py``
     - ``IR TOTAL PASS``
     - VPWR 0.778% top, 0.007% partition, 0.786% added
   * - ``make handoff``
     - ``flow/common/handoff.py``
     - ``HANDOFF PASS``
     - 31 files and the flat timing reports, 366 MB, manifest of 129 lines naming commit 8036c5b with no tracked file modified

Lane interface
^^^^^^^^^^^^^^

The Integration notes list the lane checks. Take the slacks from the top's
sign-off run and the launch insertion from the flat timing run, in ``func``
and ``ring`` at both corners::

   awk -F'\t' '$1 == "slack" && $6 ~ /^u_serializer\/lane_data/ { if (!($2 in worst) || $5 + 0 < worst[$2]) { worst[$2] = $5 + 0; pin[$2] = $6 } } END { for (side in worst) printf "%s %.3f %s\n", side, worst[side], pin[side] }' build/signoff/quokka_eoc/timing/MODE/CORNER/sta.tsv
   awk -F'\t' '/lane_register/ { if (early == "" || $2 < early) early = $2; if ($2 > early_max) early_max = $2; if (late == "" || $3 < late) late = $3; if ($3 > late_max) late_max = $3 } END { print "early", early, early_max, "late", late, late_max }' build/flat/final/MODE/CORNER/latency_clk.tsv

``max`` is setup and ``min`` is hold. In ``shift`` the first command must print
nothing, because ``test_mode`` holds the lanes at zero, and it printed nothing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
     - Launch insertion, early and late
   * - ``func``
     - ss_100C_1v60
     - +4.409 ns (``lane_data[0]``)
     - +3.577 ns (``lane_data[12]``)
     - 3.298 to 3.941 ns, 3.649 to 4.360 ns
   * - ``func``
     - ff_n40C_1v95
     - +8.099 ns (``lane_data[0]``)
     - +0.916 ns (``lane_data[13]``)
     - 1.188 to 1.423 ns, 1.315 to 1.575 ns
   * - ``ring``
     - ss_100C_1v60
     - +4.409 ns
     - +3.577 ns
     - as in func
   * - ``ring``
     - ff_n40C_1v95
     - +8.099 ns
     - +0.916 ns
     - as in func

Hand-off script on bad inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff`` was run on 2026-12-24 on copies of that day's data in a
scratch build folder: the routed partition of ``make signoff`` from an empty
build with its views, the top built again at commit 427e812 (run 18 of the
top's routing record), both sign-off reports and the flat timing reports. The
top's views were written on the way, about 30 s a corner at two threads. It
passed and wrote 31 files, the flat reports and the manifest (387 MB). The
manifest noted that the partition's constraints changed at commit cfc9bd9,
after its sign-off run. Each damaged copy below was restored before the next,
and every run ended in a make error::

   FAIL  build/colgroup/views/colgroup_tt_025C_1v80.spef is missing
   HANDOFF FAIL: 1 failed

   FAIL  build/flat/final/shift/ff_n40C_1v95/hold.rpt is missing
   HANDOFF FAIL: 1 failed

   handoff: build/quokka_eoc/final/quokka_eoc.odb is missing; run make signoff first

   FAIL  build/quokka_eoc/final/quokka_eoc.gds differs from the one that sign-off run build/signoff/quokka_eoc read
   HANDOFF FAIL: 1 failed

   FAIL  build/quokka_eoc/macros/colgroup.lef was not made from build/colgroup/views/colgroup.lef: the top was built on another abstract
   HANDOFF FAIL: 1 failed

The failed runs left no ``build/handoff`` folder. The test also showed that
the top's Liberty has timing arcs at 20 of its 2,448 pins, all on ``ring_clk``
and ``ref_clk``, because ``clk`` starts inside the top. The manifest counts
these arcs for every Liberty of both levels.

Release bars
~~~~~~~~~~~~

``signoff run --release`` on both levels in the release clone, after ``make
handoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Last line
   * - ``colgroup``
     - ``SIGNOFF PASS colgroup: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults``
   * - ``quokka_eoc``
     - ``SIGNOFF PASS quokka_eoc: 30 passed; not applicable: lock, frozen, rebuilt, faults``

Not run
~~~~~~~

The release run left out the following, or could not run it. A check that
could not run counts as failed.

* The lock check did not apply in the clone, because the locked limits that
  it compares ``signoff/`` with lie outside the repository and were not beside
  the clone. In the development folder, on the same data (partition run 9, top
  run 24), ``signoff run --release`` passed it as well: ``SIGNOFF PASS
  colgroup: 29 passed`` and ``SIGNOFF PASS quokka_eoc: 31 passed``.
* No ``[[fault]]`` is listed, so the sign-off's fault check did not apply.

These are not covered by any run of the project and stay open for the release:

* The top's Liberty has no arcs for ``clk``, so the column, command and lane
  interfaces can be timed at chip level only from the top's netlist, SPEF and
  SDC.
* The SRAMs have a typical view only, so every figure that rests on them is an
  estimate.
