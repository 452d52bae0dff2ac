Partition detailed routing
==========================

The partition's detailed routing started from run E of the global routing
(``runs/colgroup/global_route.rst``), in which met1 carries 77% of its global
capacity. The router's first passes left tens of thousands of markers, almost
all met1 shorts between wires and cell pins, because the global routes put
long horizontal wires on met1 over dense cells::

   [INFO DRT-0199]   Number of violations = 27171.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0   4235      0    626      0   1245      8
   Short                0  18391      2   1408      1   1199     17
   Total wire length on LAYER met1 = 471440 um.
   Total wire length on LAYER met3 = 338393 um.
   Total wire length on LAYER met4 = 60779 um.

Horizontal wire (met1 and met3) is 69% of the total, and met4 carries 5%. The
strip's buses run along it, and only met1 and met3 run that way below met4.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Iterations
     - Markers after each iteration
     - Time
   * - 1
     - 4
     - stopped in the third
     - 39,208, 27,171
     - 11 min an iteration
   * - 2
     - 12
     - stopped in the fourth
     - 39,208, 27,171, 25,301
     - 5.5 to 7 min an iteration
   * - 3 (``base``)
     - 12
     - 6 (``DETAILED_ROUTE_END_ITERATION``)
     - 39,208, 27,171, 25,301, 9,434, 3,711, 1,184
     - 30 min
   * - 4 (``iter20``)
     - 8, at low priority
     - stopped in the third
     - 39,208, 27,171
     - 25 min for two, beside the top's runs

The router runs with the same thread count on the same database, so runs 1 to
3 give the same markers at each iteration. Run 3's later iterations took 3.6,
2.8 and 2.4 min, so the markers fall quickly once the first passes are done.
Run 3 left 1,184 markers, all on met1 to met3::

   Viol/Layer        met1   met2   met3
   Metal Spacing      327    104      2
   Short              598    153      0

Its GDS and sign-off run are the partition's first full pass, with these
markers listed. Run 4 was to continue from the same global routes to 20
iterations, to show whether the router clears them, but it was stopped to free
the cores for the top's routing, so that question is still open.

Antenna repair after detailed routing is off in these runs
(``SKIP_ANTENNA_REPAIR_POST_DRT``), because each of its rounds routes again.
The 316 diodes from global routing stay.

Run 5, on the smaller netlist
-----------------------------

Run 5 started from port run D of ``runs/colgroup/port_nets.rst`` (90 rows,
met1 adjustment 0.10, no overflow), with 30 iterations allowed and one antenna
round after them, in a ``make signoff`` from an empty build folder::

   Markers after each iteration: 41,351  31,016  29,529  12,232  6,828  4,728  3,756  3,172  2,590
   Iteration 3: elapsed 13 min 10 s, cpu 1 h 27 min
   Iteration 7: elapsed 6 min 13 s, cpu 18 min

The markers fell by about 18% an iteration from the sixth on, against 68% in
run 3's sixth iteration, and the later iterations kept only three of the twelve
threads busy. At that rate thirty iterations would not have ended in the time
available, so run 5 was stopped after nine. The lower met1 reserve (0.10 in
place of 0.15) gives global routing the capacity that the lost row took, but it
leaves the detailed router less room on met1.

Run 6 (``make signoff`` from an empty build folder, commit 6131b7f) is the
same flow capped at ten iterations, again without an antenna round. It took the
same path and stopped after its eleventh pass (iterations 0 to 10)::

   Markers after each iteration: 41,351  31,016  29,529  12,232  6,828  4,728  3,756  3,172  2,590  2,377  1,446
   Viol/Layer        mcon   met1    via   met2   met3
   Cut Spacing          3      0      1      0      0
   Metal Spacing        0    332      0     70      2
   Short                0    901      0    137      0
   Total wire length = 1140107 um.

Detailed routing took 72 min at 12 threads. The 1,446 markers are listed in
the sign-off run, as in run 3. The router's slow tail is the partition's main
physical problem, because met1 carries 75% of its global capacity
(``runs/colgroup/port_nets.rst``).

Runs 7 and 8, on the reworked partition
---------------------------------------

Runs 7 and 8 start from the partition of ``runs/colgroup/routing_demand.rst``
(two-level arbiter, granted-record chain in the column queues, pins spread over
their columns, 84 rows), with met1's adjustment at 0.30 and no diodes at global
routing. Both run at 8 threads with 20 iterations allowed.

Run 7 (commit 3cfc326) left the antennas to the stock repair after detailed
routing, two rounds. The router converged in each pass::

   Markers after each iteration: 15,297  8,157  7,232  1,200  56  32  32  0
   Antenna round 1 (205 violations, 417 diodes): 8,376  2,448  2,012  172  7  1  1  0
   Antenna round 2 (17 violations, 131 diodes):  1,531  384  259  30  0
   Detailed routing with both rounds: 24 min

Its sign-off run passed routing, DRC, LVS, clocks and slack (setup +0.083 ns,
hold +0.024 ns), and left 10 nets over the antenna ratio and 3 pins over the
slew limit at ss_100C_1v60. Every one of the 10 nets was a long met3 net that
already had a diode, and the stock repair adds no second diode to a net
(GRT-0243, "Unable to repair antennas on net with diodes").

Run 8 (commit 4f0a3f2) repairs antennas by jumpers alone at global routing (45
jumpers on 43 nets, which change no cell), slew and load with a 20% margin
there, and after detailed routing up to three rounds of its own repair with a
20% ratio margin (``flow/colgroup/route_post_detail.tcl``)::

   Markers after each iteration: 15,440  7,922  7,697  1,416  172  0
   Antenna round 1 (293 violations, 640 diodes): 11,278  4,344  3,706  241  0
   Antenna round 2 (40 violations, 185 diodes):  2,381  685  457  7  0
   Antenna round 3 (18 violations, 114 diodes):  1,074  173  85  1  0
   Detailed routing with three rounds: 38 min

Each round routes the changed nets again, and the new wires break the rule on
a few other nets, so the rounds fall by a factor of five to seven. Three nets
are left after the third round (worst ``net1366``, met3 side ratio 7,292.78
against 5,042.96).

Run 9 (commit 08305f9) is run 8 with up to five rounds. It repeats run 8
exactly through the third round, since the thread count is pinned, and ends in
the fourth::

   Antenna round 4 (9 violations, 57 diodes): 358  52  54  0
   Detailed routing with four rounds: 40 min

Its sign-off run has no antenna violation and no router marker, and every
check passes except the stale pending rows, which were then removed. Its
Liberty views differ from run 8's by at most 0.03 ps in any arc and by 142 um2
of area, and its LEF is the same.
