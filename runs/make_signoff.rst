make signoff from an empty build
================================

Release run of 2026-12-25, uninterrupted
----------------------------------------

``make signoff`` was started at 03:42 UTC in a fresh clone at commit 8036c5b (release 1.0,
whose build inputs are those of c99b721), with an empty
``build/`` folder, an empty HOME and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PDK`` and ``PYTHON_EXE`` in the environment. It ran at
``nice`` 5 with 4 threads for every step and 8 for detailed routing, and no
file of the clone was changed while it ran. From 04:02 a second clean clone
(below) ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Partition to GDS and views
     - 04:30
     - netlist and LEF identical to partition run 9
   * - Partition ``signoff run``, beside the top's flow
     - 04:45
     - ``SIGNOFF PASS colgroup: 28 passed``
   * - Top synthesis, tree step, global routing
     - 04:31, 04:39, 04:49
     -
   * - Top detailed routing and antenna rounds, clock ECO, GDS
     - 05:14, 05:18
     - netlist identical to top run 24
   * - Top ``signoff run``
     - 05:54
     - ``SIGNOFF PASS quokka_eoc: 30 passed``
   * - Arbiter equivalence, scan shift, four-state, flat timing, IR total
     - 06:03
     - all PASS, flat ``clk`` insertion 5.491 ns at ss_100C_1v60, VPWR 0.786%
       with both levels added
   * - Whole pass
     - 06:03
     - 2:21:28, ``make signoff: every step passed``
   * - ``make handoff`` after it
     - 06:10
     - ``HANDOFF PASS``, 31 files and the flat reports (366 MB)

Every figure equals the development folder's for partition run 9 and top run
24, so the README's figures stand for this run too.

Clean run of commit 27ebcac
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second fresh clone, of commit 27ebcac (comments and blank lines of the
scripts, constraints and testbench reworded after the tag, no command
changed), ran ``make signoff`` the same way from 04:02. Both levels' final
netlists and the partition's LEF are identical to the release run's. Both
``signoff run``\ s failed in ``bench``, and with it in coverage, mutants,
gate-level simulation, power and IR, because Verilator read one reworded
comment of the testbench as a pragma::

   %Error-BADVLTPRAGMA: tb/quokka_eoc_tb.sv:1435:3: Unknown verilator comment: '/*verilator loses member writes to a struct held in a task.*/'

A comment that begins with the word "Verilator" is a Verilator directive.
Commit 67695ed rewords it. The clone was brought to 67695ed and ``make
signoff`` run again, which kept every flow stage by its input hash and ran
both sign-off runs and the own checks. That second pass took 57 min (06:08 to
07:06) and ended with ``make signoff: every step passed``: ``SIGNOFF PASS
colgroup: 28 passed``, ``SIGNOFF PASS quokka_eoc: 30 passed``, and arbiter
equivalence, scan shift, four-state, flat timing (6 sessions, 5.491 ns
insertion) and IR total all PASS. The flow's outputs of 67695ed are therefore
those of the release, and its figures are the README's.


Earlier run of 2026-12-25
-------------------------

``make signoff`` was started at 00:06 UTC in a fresh clone of commit d33c784
with an empty ``build/`` folder and an empty HOME, at ``nice`` 10 beside the
development runs, with 4 threads for every step and 8 for detailed routing. The
partition reached GDS at 00:53 and its views were written at 00:53. The top's
synthesis ended at 00:54 and its tree step at 01:01, and its GDS came after
detailed routing and the antenna rounds. Both levels' final netlists and the
partition's LEF are identical to those of partition run 9 and top run 23, which
were built level by level in the development folder. The partition's
``signoff run`` gave SIGNOFF PASS. The top's ``signoff run`` was stopped before
its end, since run 23's figures were already known to fail port skew, and it
had shown the same misses (clocks OPEN, antenna and electrical failing only on
their stale pending rows).

The clone was then brought to commit c99b721, which adds the clock ECO stage,
and ``make signoff`` was started again at 02:21 in the same folder. Every stage
up to detailed routing was kept by its input hash. The route stage of d33c784
did not yet keep a copy of the routed database for the ECO, so that copy
(``5_route_routed.odb``) was made by hand before the restart. The ECO and final
stages then ran, and the top's netlist is identical to run 24's. The results
of this second pass follow.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition ``signoff run``
     - SIGNOFF PASS (28 passed)
   * - Top ECO and final stages
     - 4 cells, no router marker, no antenna violation, 9 pad wires drawn
   * - Top ``signoff run``
     - SIGNOFF PASS (30 passed)
   * - Arbiter equivalence, scan shift, four-state, IR total
     - PASS
   * - Flat timing
     - PASS in all six sessions, ``clk`` insertion 5.491 ns at ss_100C_1v60
   * - Whole pass
     - 1:02:39, ``make signoff: every step passed``
   * - ``make handoff`` after it
     - ``HANDOFF PASS``

Run of 2026-12-24
-----------------

``make signoff`` was run in a fresh clone with an empty ``build/`` folder on
2026-12-24, started at 04:40 UTC on commit 26ef9bb at 12 threads for detailed
routing and 4 for every other step. While it ran, only files that its later
steps read were brought forward in the clone (the flat-timing script, the
crossing entries and ``signoff/pending``), so the run stands for commit
e3a7926. The commits after it that change the flow are listed below.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Partition synthesis to global routing
     - 04:50
     - no overflow, setup +0.248 ns, hold +0.041 ns (``runs/colgroup/port_nets.rst``, run D)
   * - Partition detailed routing, eleven passes
     - 06:06
     - 1,446 markers (``runs/colgroup/detailed_route.rst``, run 6)
   * - Partition GDS and views
     - 06:08
     - one corner a session
   * - Partition ``signoff run``, beside the top's flow
     - 06:24
     - FAIL. rtl and slack pass, but their pending rows were still in place, and one scan crossing was unlisted (fixed in the configuration and checked alone). Routing, antenna, DRC, LVS, clocks and electrical open
   * - Top synthesis to global routing
     - 06:19
     - 60 overflows (allowed), no functional path repaired (see below)
   * - Top detailed routing, twelve passes, and GDS
     - 06:35
     - 3 router markers
   * - Top ``signoff run``
     - 07:14
     - OPEN (every miss listed): setup -1.392 ns at ss_100C_1v60 in func and ring, shift-mode output hold -0.377 ns
   * - Own checks
     - 07:23
     - scan shift (ten chains) and four-state pass, IR total passes, flat timing fails in all six sessions (setup -1.392 ns, clk insertion 6.609 ns)

The run took 2 h 43 min (``Elapsed (wall clock) time 2:42:40``) and ended with
``make signoff: failed: run-colgroup flat-timing``. The top's ``signoff run``
returned OPEN, which the target counts as run.

Fault found in the top's flow SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's repair after the clock tree reported only the path-delay, ``test_clk``
and asynchronous groups (``timing_cts.rpt``, worst setup +4.79 ns). The flow SDC
had added ``test_clk`` at the two clock mux outputs for hold repair between the
trees, and a clock created on an internal pin stops the clocks that reach it
there, so ``clk`` and ``ring_clk`` timed no register. With ``test_clk`` added on
the sources of ``clk`` and ``ring_clk`` instead (commit 427e812), the clean
run's global-route database reads setup -0.55 ns and hold -0.07 ns with
placement estimates, before any repair. The partition adds the same clock on
its clock ports, where both clocks share a port, and its repair saw all three.

The top was therefore built again from synthesis at commit 427e812 in the main
build, on the partition outputs of the clean run (``runs/quokka_eoc/route.rst``).

Top built again
~~~~~~~~~~~~~~~

At commit 427e812, on the clean run's partition, the top reached setup +0.008
ns and hold +0.043 ns in func and ring at every corner, and flat timing passes
setup and hold in func and ring (``runs/quokka_eoc/route.rst``, run 18;
``runs/checks.rst``). The README carried these figures until top run 24
replaced them.
