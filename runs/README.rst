Runs
====

The table has one row for each flow run that decided something, newest last.
Placement figures are at ss_100C_1v60 with ideal clocks and placement
parasitics, so they are estimates. Hold, overflow and DRC stay empty until a
run reaches the clock tree, global routing and GDS. Each record named in the
last column gives the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Level
     - Run (RTL state)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - colgroup
     - 1 (15:17, balanced-tree arbiter)
     - placement
     - -0.710
     - -5.98
     -
     -
     -
     - 155,155 (synthesis)
     - ``colgroup/placement_timing.rst``
   * - colgroup
     - 2 (15:31, arbiter change)
     - placement
     - +1.805
     - 0
     -
     -
     -
     - 155,155 (synthesis)
     - ``colgroup/placement_timing.rst``
   * - colgroup
     - trial tree (15:31)
     - clock tree
     - +1.72
     - 0
     - +0.05
     -
     -
     -
     - ``colgroup/clock_tree_hook.rst``
   * - colgroup
     - 3 (6c1f23a, depth 2)
     - placement
     - +2.39
     - 0
     -
     -
     -
     - 160,458 (synthesis)
     - ``synthesis_counts.rst``
   * - quokka_eoc
     - 1 to 2 (afternoon)
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 3 to 5 (budget abstract)
     - placement
     - -13.272 to -0.694
     - -771.9 to -37.8
     -
     -
     -
     -
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 6 (trial abstract from the partition's tree)
     - placement
     - +0.066
     - 0
     -
     -
     -
     -
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 7 (6c1f23a, partition abstract from its placement)
     - placement
     - -0.08
     - -0.53
     -
     -
     -
     - 187,753 (synthesis)
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 8 (6c1f23a, chains stitched)
     - placement
     - -0.00
     - -0.00
     -
     -
     -
     - 187,753 (synthesis)
     - ``quokka_eoc/placement_timing.rst``
   * - colgroup
     - GR A (3a9410d, density 0.60)
     - global routing, stopped
     - +0.004 (after the tree)
     - 0
     - +0.050
     - 20,199
     -
     -
     - ``colgroup/global_route.rst``
   * - colgroup
     - GR B to D
     - global routing, stopped or failed
     -
     -
     -
     - 1,628 to 10
     -
     -
     - ``colgroup/global_route.rst``
   * - colgroup
     - GR E, DR 1 and 2
     - detailed routing, stopped
     - +0.066 (after the tree)
     - 0
     - +0.050
     - 0
     - 25,301
     -
     - ``colgroup/detailed_route.rst``
   * - colgroup
     - GR E, DR 3 (six iterations), sign-off
     - GDS, full ``signoff run`` (FAIL)
     - +0.022 (ss, func)
     - 0
     - -0.479 (shift); +0.036 (func)
     - 0
     - 1,116 router, 300 KLayout
     - 217,306
     - ``colgroup/detailed_route.rst``
   * - colgroup
     - port runs A and B (09b8427 synthesis, column regions)
     - global routing, stopped
     -
     -
     -
     - not converged
     -
     -
     - ``colgroup/port_nets.rst``
   * - colgroup
     - port run C (port buffers at their pins, met1 0.15)
     - global routing failed
     -
     -
     -
     - 12
     -
     -
     - ``colgroup/port_nets.rst``
   * - colgroup
     - port run D (met1 0.10)
     - global routing
     - +0.248
     - 0
     - +0.041
     - 0
     -
     -
     - ``colgroup/port_nets.rst``
   * - colgroup
     - 5 (port run D, 30 iterations allowed)
     - detailed routing, stopped after nine
     - +0.248 (global routing)
     - 0
     - +0.041
     - 0
     - 2,590 router
     -
     - ``colgroup/detailed_route.rst``
   * - colgroup
     - 6 (e3a7926, ``make signoff`` from an empty build), sign-off
     - GDS, full ``signoff run`` (FAIL)
     - +0.785 (ss, func)
     - 0
     - +0.037 (shift, ff)
     - 0
     - 1,446 router, 295 KLayout
     - 222,043
     - ``make_signoff.rst``
   * - quokka_eoc
     - 9 (fa859cd, trial partition views)
     - clock tree, crashed (CTS balancing)
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/clock_tree.rst``
   * - quokka_eoc
     - 10 to 12 (SRAM hook, density 0.40)
     - global routing, not converged
     - -0.105 to +0.055 (after the tree)
     -
     - +0.035 to +0.047
     - 18,960
     -
     -
     - ``quokka_eoc/clock_tree.rst``
   * - quokka_eoc
     - 13 and 14 (centre logic room, 70 um band)
     - global routing failed
     - +0.010
     - 0
     - +0.044
     - 1,044 and 64
     -
     -
     - ``quokka_eoc/clock_tree.rst``
   * - quokka_eoc
     - 15 (fa859cd, trial partition views), sign-off
     - GDS, full ``signoff run`` (FAIL)
     - -0.124 (ss, func)
     - -0.124
     - -1.43 (shift); +0.034 (func)
     - 67 (allowed)
     - 5 router
     - 343,110
     - ``quokka_eoc/route.rst``
   * - quokka_eoc
     - 16 (81e836a, routed partition views, clock trunks)
     - global routing
     - -0.040
     - -0.040
     - +0.050
     - 65 (allowed)
     -
     - 330,957 (with taps)
     - ``quokka_eoc/clock_trunk.rst``
   * - quokka_eoc
     - 17 (e3a7926, ``make signoff`` from an empty build), sign-off
     - GDS, full ``signoff run`` (OPEN)
     - -1.392 (ss, func)
     - -37.35
     - -0.377 (shift output)
     - 60 (allowed)
     - 3 router
     -
     - ``make_signoff.rst``
   * - quokka_eoc
     - 18 (427e812, flow SDC fixed), sign-off
     - GDS, full ``signoff run`` (OPEN)
     - +0.008 (ss, func)
     - 0
     - +0.043 (func); -0.361 (shift output)
     - 60 (allowed)
     - 1 router
     -
     - ``quokka_eoc/route.rst``
   * - colgroup
     - stock tree on the placement of tree run 1 (958e4f3)
     - global routing failed
     - +0.052 (after the tree)
     - 0
     - +0.034
     - 21
     -
     - 213,176 (after the tree)
     - ``colgroup/clock_tree.rst``
   * - colgroup
     - tree runs 1 to 3 (958e4f3, own trunk; run 2 stopped, GRT-0183)
     - global routing
     - -0.278 (run 3)
     - -0.494
     - +0.049
     - 0
     -
     - 212,770 (after the tree)
     - ``colgroup/clock_tree.rst``
   * - quokka_eoc
     - 19 (run 18's clock tree, routing hooks reworked)
     - global routing
     - +0.206
     - 0
     - +0.039
     - 0
     -
     -
     - ``quokka_eoc/route.rst``
   * - colgroup
     - global routing a to c (0efa57e to 3cfc326: one diode round; the same with a 0.3 ns setup margin; no diodes)
     - global routing
     - -1.515 (a); overflow (b, GRT-0232); +0.117 (c)
     - -1.955 (a); 0 (c)
     - +0.041 (a); +0.051 (c)
     - 0 (a, c)
     -
     -
     - ``colgroup/routing_demand.rst``
   * - colgroup
     - 7 (3cfc326, stock antenna repair after detailed routing), sign-off
     - GDS, full ``signoff run`` (FAIL)
     - +0.083 (ss)
     - 0
     - +0.024
     - 0
     - 0 router
     - 209,930
     - ``colgroup/detailed_route.rst``
   * - colgroup
     - 8 (4f0a3f2, jumpers at global routing, own antenna rounds), sign-off
     - GDS, full ``signoff run`` (FAIL on a stale pending row; 3 antenna nets open)
     - +0.063 (ss)
     - 0
     - +0.029
     - 0
     - 0 router
     - 211,010
     - ``colgroup/detailed_route.rst``
   * - quokka_eoc
     - 20 (e264343, whole flow on partition run 8)
     - GDS; sign-off stopped early
     - +0.179 (global routing)
     - 0
     - +0.038 (global routing); -0.203 (sign-off, ss)
     - 0
     - 4 to 29 router
     -
     - ``quokka_eoc/route.rst``
   * - quokka_eoc
     - 21 (c725240), sign-off
     - GDS, full ``signoff run`` (FAIL)
     - +0.528 (ss)
     - 0
     - +0.107 (ff)
     - 0
     - 0 router; 7 DRC at a probe cell
     -
     - ``quokka_eoc/route.rst``
   * - colgroup
     - 9 (08305f9, five antenna rounds), sign-off
     - GDS, ``signoff run --record`` (PASS)
     - +0.063 (ss)
     - 0
     - +0.029
     - 0
     - 0
     - 211,151
     - ``colgroup/detailed_route.rst``
   * - quokka_eoc
     - 22 (3208789, supply ECO of baa0259), sign-off
     - GDS, full ``signoff run`` (FAIL: antenna, electrical, clocks)
     - +0.620 (ss)
     - 0
     - +0.150 (ff, shift)
     - 0
     - 0
     - 327,781
     - ``quokka_eoc/route.rst``
   * - quokka_eoc
     - 23 (d33c784, from the tree step of run 22's placement), sign-off
     - GDS, full ``signoff run`` (FAIL: clocks, port skew)
     - +0.592 (ss)
     - 0
     - +0.120 (ff, shift)
     - 0
     - 0
     - 325,772
     - ``quokka_eoc/route.rst``, ``quokka_eoc/clock_tree.rst``
   * - quokka_eoc
     - 24 (c99b721, clock ECO on run 23's routed database), sign-off
     - GDS, ``signoff run --record`` and ``--release`` (PASS)
     - +0.592 (ss)
     - 0
     - +0.120 (ff, shift)
     - 0
     - 0
     - 325,812
     - ``quokka_eoc/route.rst``, ``release.rst``, ``flat_timing.rst``
   * - quokka_eoc
     - 25 (tree step of e9ec159, heavy tree nets split; ECO list of release 1.0), sign-off
     - GDS, full ``signoff run`` (FAIL: clock-pin slew 150.26 ps at five pins)
     - +0.636 (ss)
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 326,215
     - ``quokka_eoc/clock_tree.rst``
   * - quokka_eoc
     - 26 (b5949f0, clock ECO on run 25's routed database), sign-off
     - GDS, full ``signoff run`` (PASS); flat timing FAIL (shift hold -0.074 ns at ``scan_out[1]``, ff)
     - +0.636 (ss)
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 326,210
     - ``quokka_eoc/clock_tree.rst``, ``flat_timing.rst``
   * - quokka_eoc
     - 27 (a00c709, scan_out[1] hold delay added to run 26's ECO), sign-off; reverted by f026a4b
     - GDS, full ``signoff run`` (PASS); flat timing PASS; bunch budget outside (-0.968 ns)
     - +0.636 (ss)
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 326,250
     - ``quokka_eoc/clock_tree.rst``
   * - both
     - release 1.0 (fresh clone at 8036c5b, ``make signoff`` from an empty build)
     - GDS, both ``signoff run``\ s and ``--release`` (PASS), own checks (PASS)
     - +0.063 partition, +0.592 top (ss)
     - 0
     - +0.029 partition, +0.120 top
     - 0
     - 0
     - 211,151 partition, 325,812 top
     - ``make_signoff.rst``, ``release.rst``, ``flat_timing.rst``
   * - quokka_eoc
     - 28 (889a8e3, split tree delayed to the partitions, computed clock ECO), sign-off
     - GDS, full ``signoff run`` (FAIL: shift hold -0.013 ns at ``config_word[20]``, ff; record)
     - +0.383 (ss)
     - 0
     - -0.013 (ff, shift)
     - 0
     - 0
     - 325,252
     - ``quokka_eoc/clock_tree.rst``
   * - quokka_eoc
     - 29 (4884a9c, ECO hold repair at register inputs), sign-off
     - GDS, full ``signoff run`` (PASS but the record of release 1.0's figures); flat timing PASS
     - +0.383 (ss)
     - 0
     - +0.098 (ff, shift)
     - 0
     - 0
     - 325,260
     - ``quokka_eoc/clock_tree.rst``
   * - both
     - release 1.1 (fresh clone at 4884a9c, ``make signoff`` from an empty build, then ``--record`` and ``--release``)
     - GDS, both ``--release`` runs (PASS), own checks (PASS), ``make handoff`` (PASS)
     - +0.063 partition, +0.383 top (ss)
     - 0
     - +0.029 partition, +0.098 top
     - 0
     - 0
     - 211,151 partition, 325,261 top
     - ``release.rst``, ``quokka_eoc/clock_tree.rst``
   * - colgroup
     - 10 (540297a, spare clusters, shift hold margin between the clock pins, antenna ECO stage)
     - GDS, full ``signoff run --record`` (PASS)
     - +0.400 (ss)
     - 0
     - +0.033 (ff)
     - 0
     - 0
     - 214,467
     - ``spare_cells.rst``
   * - quokka_eoc
     - 30 (540297a, spare clusters, on partition run 10)
     - GDS, full ``signoff run`` (PASS); ECO second pass FAIL (1 edit)
     - +0.424 (ss)
     - 0
     - +0.063 (ff, shift)
     - 0
     - 0
     - 333,670
     - ``spare_cells.rst``
   * - quokka_eoc
     - 31 (clock ECO splits a clkbuf_16 leaf without dummy loads)
     - GDS, full ``signoff run --record`` (PASS), flat timing PASS, ECO second pass 0 edits
     - +0.425 (ss)
     - 0
     - +0.063 (ff, shift)
     - 0
     - 0
     - 333,696
     - ``spare_cells.rst``
   * - both
     - release 1.2 (fresh clone at bf880e0, ``make signoff`` from an empty build, then ``make handoff`` and ``--release``)
     - GDS, ``make signoff: every step passed``, both ``--release`` runs (PASS), ``make handoff`` (PASS)
     - +0.400 partition, +0.425 top (ss)
     - 0
     - +0.033 partition, +0.063 top
     - 0
     - 0
     - 214,467 partition, 333,696 top
     - ``release.rst``, ``spare_cells.rst``

   * - colgroup
     - 11 (column receivers gate the bus by their beat window)
     - GDS, full ``signoff run`` (PASS but for the record check)
     - +0.309 (ss)
     - 0
     - +0.021 (ff)
     - 0
     - 0
     - 217,610
     - ``power.rst``; outline grew by two rows, not kept
   * - colgroup
     - 12 (run 11 with the outline held at 84 rows and the bus nets held up to the gates)
     - global routing, stopped
     - +0.190 (ss, estimate)
     - 0
     - -0.376 (column 7's beat registers)
     -
     -
     -
     - ``power.rst``; not kept
   * - quokka_eoc
     - 32 (SRAM port clock gates, trigger store in gated words)
     - detailed routing, stopped to take the partition of run 11
     - +0.271 (ss, global routing)
     - 0
     - +0.249 (global routing)
     -
     -
     -
     - ``power.rst``
   * - quokka_eoc
     - 33 (run 32 on partition run 10, SRAM capture registers placed under their data pins)
     - GDS; sign-off stopped at its antenna check (one net, 461 against 400 on met1, left by five rounds); the outline had grown by one row
     - +0.100 (ss, global routing)
     - 0
     - +0.209 (global routing)
     -
     -
     -
     - ``power.rst``; not kept

   * - quokka_eoc
     - 34 (run 33 with the top's core held at 346 rows and the top's antenna stage)
     - detailed routing; the antenna stage stopped on the serializer's met5 pins (its incremental router was limited to met4)
     - -0.161 (ss, global routing, a hit buffer's write-port gate enable)
     - 
     - +0.234 (global routing)
     -
     -
     -
     - ``power.rst``; not kept
   * - quokka_eoc
     - 35 (hit buffers' write ports ungated, SRAM port gates left on their leaf buffers, antenna stage on met1 to met5)
     - GDS, full ``signoff run --record`` (PASS), flat timing, ECO second pass 0 edits
     - +0.174 (ss)
     - 0
     - +0.112 (ff, shift)
     - 0
     - 0
     - 330,488
     - ``power.rst``, ``release.rst``
   * - both
     - release 1.3 (fresh clone at e402ca7, ``make signoff`` from an empty build, then ``make handoff`` and ``--release``)
     - GDS, ``make signoff: every step passed``, both ``--release`` runs (PASS), ``make handoff`` (PASS)
     - +0.400 partition, +0.174 top (ss)
     - 0
     - +0.033 partition, +0.112 top
     - 0
     - 0
     - 214,467 partition, 330,488 top
     - ``release.rst``, ``power.rst``
   * - colgroup_d4
     - 1 (depth 4, commit ``593d024``)
     - GDS and views; physical sign-off failed ``clocks`` (lockup latch leaf 172.1 ps at tt against 150 ps)
     - +0.267 (ss)
     - 0
     - +0.034 (ff)
     - 0
     - 0
     - 319,245
     - ``colgroup_d4/first_pass.rst``
   * - colgroup_d4
     - 2 (run 1 with the lockup latch at its launching flop, ``9bfbdf5``)
     - GDS and views; full ``signoff run --record`` (PASS)
     - +0.234 (ss)
     - 0
     - +0.028 (ff)
     - 0
     - 0
     - 319,415
     - ``colgroup_d4/first_pass.rst``
   * - quokka_eoc_d4
     - 1 (depth 4 on partition run 1)
     - GDS; physical sign-off failed ``electrical`` (two merge nets over the slew and load limits)
     - +0.403 (ss)
     - 0
     - +0.058 (ff)
     - 0
     - 0
     - 330,738
     - ``quokka_eoc_d4/first_pass.rst``
   * - quokka_eoc_d4
     - 2 (depth 4 on partition run 2)
     - detailed routing; the antenna stage stopped on DRT-1231 in its incremental route
     -
     -
     -
     - 0
     -
     -
     - ``quokka_eoc_d4/first_pass.rst``
   * - quokka_eoc_d4
     - 3 (run 1's clock ECO and final stage on partition run 2, with the ECO's net splitting, ``3dc63f8``)
     - GDS; full ``signoff run``: SIGNOFF OPEN, 29 passed, ``macros`` (the abstract it was routed on) and ``record`` on the pending list; flat timing PASS
     - +0.396 (ss)
     - 0
     - +0.056 (ff)
     - 0
     - 0
     - 330,753
     - ``quokka_eoc_d4/first_pass.rst``
   * - colgroup
     - rebuild at ``e2f54a1`` (flow changes of the depth-4 rebuild, on release 1.3's build folder)
     - GDS and views, byte-identical netlist and views to partition run 10; full ``signoff run`` PASS with release 1.3's figures
     - +0.400 (ss)
     - 0
     - +0.033 (ff)
     - 0
     - 0
     - 214,467
     - ``quokka_eoc_d4/rebuild.rst``
   * - quokka_eoc
     - rebuild at ``e2f54a1``, clock ECO again at ``5ac3e05``, ``af81082`` and ``7122b79``
     - GDS, final netlist identical to top run 35 after each; full ``signoff run`` PASS with release 1.3's figures (``e2f54a1``)
     - +0.174 (ss)
     - 0
     - +0.112 (ff)
     - 0
     - 0
     - 330,488
     - ``quokka_eoc_d4/rebuild.rst``
   * - colgroup_d4
     - 3 (``e2f54a1``, fresh clone, empty build folder)
     - GDS and views, byte-identical to run 2; full ``signoff run --record`` (PASS, the same 18 figures)
     - +0.234 (ss)
     - 0
     - +0.028 (ff)
     - 0
     - 0
     - 319,415
     - ``quokka_eoc_d4/rebuild.rst``
   * - quokka_eoc_d4
     - 4 (``e2f54a1`` on partition run 3, no dummy clock loads)
     - GDS; full ``signoff run`` stopped after ``routing`` and ``lvs`` failed on a met5 short left by the clock ECO (``macros`` passed but for its stale pending row)
     -
     -
     -
     - 0
     - 1 short
     -
     - ``quokka_eoc_d4/rebuild.rst``
   * - quokka_eoc_d4
     - 5 to 7 (run 4's antenna database, clock ECO at ``5ac3e05``, ``af81082``, ``7122b79``)
     - clock ECO; the same short after every reroute, the stage stops on it
     -
     -
     -
     -
     - 1 short
     -
     - ``quokka_eoc_d4/rebuild.rst``
   * - quokka_eoc_d4
     - 8 (``ee626a0``: slew and load repair margins above depth 2, on partition run 3)
     - GDS; full ``signoff run --record`` (PASS, 30 passed); clock ECO second pass 0 edits
     - +0.295 (ss)
     - 0
     - +0.189 (ff)
     - 0
     - 0
     - 331,527
     - ``quokka_eoc_d4/rebuild.rst``
   * - quokka_eoc
     - 36 (``779df42``, head engine of 40 slots)
     - global placement; the spare step stopped (a register over a hit buffer)
     -
     -
     -
     -
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc_d4
     - 9 (``779df42``)
     - placement repair, stopped at -21.2 ns
     - -21.2 (placed)
     -
     -
     -
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc_d4
     - 10 (``87d4d93``, tree searches)
     - synthesis, 39,159 logic cells over the ceiling; stopped
     -
     -
     -
     -
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc_d4
     - 11 (``d080575``, no following flag)
     - global placement; the spare step stopped (a register in an SRAM channel)
     -
     -
     -
     -
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc
     - 39 (``f254100``, spare anchors in channels)
     - placement, stopped
     - -3.04 (placed)
     -
     -
     -
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc
     - 40 (``386e383``, copy release to the front a cycle later)
     - global routing, GRT-0116
     - +0.165 (clock tree)
     - 0
     - +0.050 (clock tree)
     - 26,062
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc_d4
     - 12 (``386e383``)
     - global routing, GRT-0116
     - +0.203 (clock tree)
     - 0
     - +0.051 (clock tree)
     - 48,877
     -
     -
     - ``merge_window.rst``
   * - quokka_eoc
     - 41 (``386e383`` RTL, SRAMs at the core's ends)
     - clock tree, stopped (RSZ-0086)
     - +0.087 (placed)
     -
     -
     -
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 13 (as run 41)
     - clock tree, stopped (RSZ-0086)
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 42 (soft blockage over the partition row and port band)
     - global routing, stopped by hand
     - +0.054 (clock tree)
     - 0
     - +0.050 (clock tree)
     - about 34,000
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 14 (as run 42)
     - macro placement, MPL-0065
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 43 (column-port buffers moved into the band)
     - global routing, GRT-0116
     - +0.166 (clock tree)
     - 0
     - +0.050 (clock tree)
     - 154
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 15 (as run 43)
     - global routing, GRT-0116
     - +0.208 (clock tree)
     - 0
     - +0.051 (clock tree)
     - 76
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 44 (blockages over the event queues' bands)
     - global placement; the spare step stopped
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 16 (as run 44)
     - global placement; the spare step stopped
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 45 (as 44, spares allowed in soft blockages; not kept)
     - global routing, GRT-0116
     - +0.061 (clock tree)
     - 0
     - +0.050 (clock tree)
     - 1,900
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 17 (as run 45; not kept)
     - global routing, GRT-0116
     - -0.001 (clock tree)
     -
     - +0.051 (clock tree)
     - 281
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 46 (corner blockages at the event queues; not kept)
     - global routing, GRT-0116
     - +0.208 (clock tree)
     - 0
     - +0.050 (clock tree)
     - 1,929
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 18 (as run 46; not kept)
     - global routing, GRT-0116
     -
     -
     -
     - 864
     -
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 47 (``2f3bbb5``, run 43's floorplan, met3 and met4 kept whole in global routing)
     - sign-off, FAIL on setup only
     - -0.050
     - -0.050
     - +0.173 (ff)
     - 0
     - 0
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc_d4
     - 19 (``815ee9c``)
     - sign-off, FAIL on setup
     - -0.052
     - -0.070
     - +0.096 (ff)
     - 0
     - 0
     -
     - ``quokka_eoc/floorplan_ends.rst``
   * - quokka_eoc
     - 48 (``969c28a``, released records out of the window positions)
     - global route's antenna repair, GRT-0232
     -
     -
     -
     - 0
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 20 (``969c28a``)
     - global routing, GRT-0116
     -
     -
     -
     - 45,885
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 21 (``5ad73d4``, column-port chains in the band; stopped by hand)
     - global routing
     -
     -
     -
     - 0
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 49 (``202d530``)
     - global routing, GRT-0116
     -
     -
     -
     - 194
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 50 (``1e321c2``)
     - global route's repair, GRT-0232
     -
     -
     -
     - 194
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 51 (``2af0a6b``)
     - global route's repair, GRT-0232 in a parasitics update
     -
     -
     -
     - 194
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 52 (``134746a``)
     - global route's repair, GRT-0232 in a parasitics update
     -
     -
     -
     - 0
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 22 (``202d530``)
     - clock ECO, third reroute round
     - -0.174 (ECO extraction, before its edits)
     -
     -
     - 0
     - 28
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 56 (``34a6efa``)
     - placement, stopped by hand
     - -3.48
     -
     -
     -
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 24 (``0ed4810``)
     - placement, stopped by hand
     - -6.54
     -
     -
     -
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 25 (``34a6efa``)
     - placement, stopped by hand
     - -3.04
     -
     -
     -
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 57 (``5e1d8de``)
     - global route's hold repair, running (setup repair ended at -0.743 with its 0.2 ns margin)
     - -0.222 (placement), -0.260 (clock tree)
     - -7.50 (placement), -2.07 (clock tree)
     - +0.050 (clock tree)
     - 0
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 26 (``5e1d8de``)
     - global route's hold repair, running (setup repair ended at -0.758 with its 0.2 ns margin)
     - -0.308 (placement), -0.409 (clock tree)
     - -8.26 (placement), -13.08 (clock tree)
     - +0.050 (clock tree)
     - 0
     -
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc
     - 58 (``ad9cf87``)
     - first antenna round's reroute, stopped by hand
     - -0.131 (placement), +0.124 (clock tree), +0.152 (global route, after its repairs)
     -
     - +0.050 (clock tree), +0.120 (global route)
     - 0
     - 0 after the first detailed route
     -
     - ``quokka_eoc/released_records.rst``
   * - quokka_eoc_d4
     - 27 (``ad9cf87``)
     - first antenna round's reroute, stopped by hand (363 violations)
     - +0.005 (placement), +0.009 (clock tree), +0.160 (global route, after its repairs)
     -
     - +0.050 (clock tree), +0.250 (global route)
     - 0
     - 0 after the first detailed route
     -
     - ``quokka_eoc/released_records.rst``
