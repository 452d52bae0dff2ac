Top layout of the head engine without released positions
=========================================================

Top runs 48 to 51 (depth 2) and depth-4 runs 20 to 22 lay out the RTL whose
head engines keep released records out of the window positions (record
``merge_window.rst``, Released records). The floorplan is that of run 47 and
run 19. Each level ran with 4 threads (8 in detailed routing) from its own
checkout, depth 2 and depth 4 side by side.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (depth)
     - RTL and flow
     - Result
   * - 48 (2)
     - ``969c28a``
     - global routing 0 overflows; its repair stopped with ``[ERROR
       GRT-0232] Routing congestion too high`` after the antenna repair had
       put 1,216 jumpers on 1,030 nets and then 3,283 diodes round the merge
       logic for the 692 violations left. Fix: jumpers only, as in the
       partition, and the rest to the antenna rounds after detailed routing
   * - 20 (4)
     - ``969c28a``
     - global routing stopped with 45,885 overflows (GRT-0116), 44,784 of
       them vertical on met2 over the partitions, where the congestion report
       gives a capacity of 0. Timing-driven global placement had added 551
       buffers on the column-port nets while the port buffers still lay under
       the partitions, and left 525 of them there, so those nets ran from the
       band above the partitions down under them and back to the partitions'
       top-edge pins. Fix: the step after global placement moves every buffer
       of a column port's chain into the band (``2a1729c``, ``5ad73d4``)
   * - 21 (4)
     - ``969c28a`` with that fix
     - global routing 0 overflows; stopped by hand, because the RTL changed
   * - 49 (2)
     - ``202d530``
     - global routing stopped with 194 overflows (met3 85, met1 43, met5 34,
       met4 18, met2 14). Fix: the first global route allows them
   * - 50 (2)
     - ``1e321c2``
     - stopped on GRT-0232 in the flow's incremental route after
       repair_design, which takes none of the level's arguments. Fix: the
       routing setup wraps ``global_route`` so that incremental ends allow
       congestion, and the antenna repair too
   * - 51 (2)
     - ``2af0a6b``
     - passed the first global route with its 194 overflows, then stopped on
       GRT-0232 inside an incremental parasitics update while the shift-hold
       delay cells went in (EST-0104), which the wrapper does not reach. All
       194 overflows lie at x 2,100 to 2,200 um, at the inner end of event
       queue 0, in the bands above and below the SRAM row where the hit
       buffers' read buses turn into the middle. Fix: met1 and met2 keep more
       of their capacity in global routing (0.3 and 0.25, from 0.4 and 0.3)
   * - 52 (2)
     - ``134746a``
     - global routing 0 overflows, then GRT-0232 in the incremental
       parasitics update while the shift-hold delay cells went in, with
       ``[WARNING GRT-0704] Try reduce the layer adjustment from 25% to 8%``
       on met2. Fix: met2 at 0.1
   * - 53 (2)
     - ``3841686``
     - global routing 0 overflows; in the global route's hold repair when
       this record was written, ahead of the shift-hold delays where run 52
       stopped
   * - 22 (4)
     - ``202d530`` (global route with the routing setup of that commit)
     - global routing 0 overflows, setup +0.042 ns and hold +0.218 ns after its
       repairs (short of the 0.2 ns setup margin), 1,318 jumpers and 538
       antenna violations left to the rounds after detailed routing. Detailed
       routing and five antenna rounds (126, 62, 32, 14 and 9 nets), then the
       antenna ECO (9 nets split), which left 12 routing markers, all on
       ``u_event_queue_1/u_sram/net14000``. That net runs 660 um from
       ``place14001`` (a buf_4 at x 3,662 um) to the SRAM pin buffer at the
       top edge of event queue 1, and the antenna rounds had stacked 23
       diodes on it beside the pin buffer, whose wires now short the SRAM's
       met4 obstruction at (4,215, 531) um. The clock ECO then made its
       edits and was routing again in its third and last round when this
       record was written (5, 10 and 28 markers before rounds 1 to 3, 20 of
       the 28 on that net; 73 after 19 of the third round's 20 iterations);
       the stage fails if any marker is left

Clock ECO of run 22
-------------------

The setup repair that the clock ECO now makes, on the extraction of the
routed top at ss_100C_1v60:

.. code-block:: text

   clock eco: setup 0.047 ns at u_hit_buffer_2/read_data[30]_reg, sky130_fd_sc_hd__clkbuf_1 on its clock
   clock eco: setup 0.040 ns at u_hit_buffer_2/read_data[31]_reg, sky130_fd_sc_hd__clkbuf_1 on its clock
   clock eco: setup -0.060 ns at u_merge_unit/close_reg left, setup after u_merge_unit/close_reg/Q would keep less than the margin
   clock eco: setup 0.084 ns at u_merge_unit/marked_length_held[3][0]_reg, sky130_fd_sc_hd__clkbuf_1 on its clock
   clock eco: setup -0.174 ns at u_merge_unit/marked_start_held[3][8]_reg, sky130_fd_sc_hd__clkbuf_1 on its clock

The closing register cannot take a later clock, because the paths that it
launches into the engines, its own loop through the settled test included,
hold the same small slack. That check counts the loop from ``close`` back to
itself, which a shift of its clock leaves unchanged, so it may block more than
it must.

Open after these runs:

- Neither top of the current RTL reached sign-off. Run 22 needs the net
  above split ahead of its diodes (or fewer diodes on one net), then the clock
  ECO and the final stage again; run 53 was in global routing.
- ``close_reg`` misses setup by about 0.06 ns at depth 4 on the ECO's
  extraction, and no repair of that path exists yet. On run 22's global
  routes its worst path (+0.042 ns) starts at head engine 3's
  ``move_state[1]_reg``, whose clock leaf arrives at 4.664 ns, and reaches
  ``close_reg``, whose leaf arrives at 3.069 ns, through 31 cells: the move
  state selects whether a landing advances the tail, and the tail feeds the
  settled test. The settled test is forced low in every move state, so the
  select is now left out of its tail (commit ``9ca5bac``), which no run has
  laid out yet. The
  closing register's leaf lies 1.6 ns early.

Runs on the engine that closes across holes
-------------------------------------------

Top runs 54 (depth 2) and 23 (depth 4) laid out the RTL of ``9ca5bac`` with
the flow of ``17da0b5``. They were lost with their machine before any of
their reports was committed, and no figure of theirs is used here.

The next runs lay out the head engine that no longer moves records
(``runs/merge_window.rst``, Records out of bunch order), on partition views
rebuilt on this machine from unchanged partition sources, with the flow of
``d2ab243`` (the top's antenna stage now first splits the nets that keep
routing markers). Both partitions' ``signoff run --record`` on RTL
``5e1d8de`` passed with their recorded figures (SIGNOFF PASS, 28 checks at
each depth; depth 2: setup +0.400 ns, hold +0.033 ns, 9.495 mW).

.. list-table::
   :header-rows: 1

   * - Run (depth)
     - RTL
     - Result
   * - 55 (2), 24 (4)
     - ``0ed4810``
     - stopped by hand at placement: depth 4's repair left -6.54 ns at ss on
       the engines' count registers, fed from the next state
   * - 56 (2), 25 (4)
     - ``34a6efa``
     - stopped by hand at placement: -3.48 ns (depth 2) and -3.04 ns (depth 4)
       on the found-range registers, fed from the next live count
   * - 57 (2), 26 (4)
     - ``5e1d8de``
     - global routing 0 overflows; the global route's setup repair ended
       short of its margin (table below), and the hold repair (4,057 and
       4,241 endpoints) was running when this record was written

Figures of runs 57 and 26 (setup at ss, worst slack as the flow's reports
print it):

.. list-table::
   :header-rows: 1

   * - Step
     - Run 57 (depth 2)
     - Run 26 (depth 4)
   * - Synthesis, ``signoff run --only size``
     - 37,551 logic cells, 39,161 synthesized
     - 37,529 and 39,142
   * - Floorplan check on the placement
     - starting utilization 0.478, chains 3,164 and 3,163 flops, spare reach
       140.8 um, every other item passes
     - 0.477, 3,164 and 3,163, 137.0 um
   * - Placement, ideal clocks
     - -0.222 ns (``found_range[25]_reg`` of engine 3, and ``close_reg``)
     - -0.308 ns
   * - After clock tree and its repair
     - -0.260 ns, hold +0.050 ns
     - -0.409 ns, hold +0.050 ns
   * - Global routing
     - 0 overflows, 4,262,916 um
     - 0 overflows, 4,154,841 um
   * - Setup repair on global-route parasitics, worst slack column with the
       0.2 ns margin
     - from -1.334 ns (378 endpoints) to -0.743 ns (373), ``[WARNING RSZ-0062]
       Unable to repair all setup violations``
     - from -1.599 ns (305) to -0.758 ns (296), the same warning

The worst endpoints are the engines' ``found_range`` registers and the merge
unit's ``close_reg``. The found range's next state runs through the 40-bit
count of the range's older and current slots (about 6.5 ns at ss on run 25's
placement), the release count's addition to the range end and the range
compare. The settled test runs through the same counts into the merge unit's
four-engine decision. ``placed_run57.png`` beside this record shows run 57's
placement.

Open after these runs:

- Neither top of the current RTL has been routed. Both global routes are
  clean, but setup on global-route parasitics is short by the figures above,
  and the next step is a shorter found-range update and settled test, or a
  later clock for ``close_reg``.
- No top of the current RTL has been signed off, so flat timing, the scan
  and four-state checks, the IR total and the clock ECO have not run on it.

Runs on the engine whose landings take over released slots
-----------------------------------------------------------

Top runs 58 (depth 2) and 27 (depth 4) lay out the head engine in which a
landing header takes over the lowest empty or released slot
(``runs/merge_window.rst``, Records of older bunches behind one live record),
RTL ``ad9cf87``, with the flow of runs 57 and 26 unchanged. The partition
views were rebuilt on this machine from unchanged partition sources with
``make colgroup-views`` at both depths, and both partitions' ``signoff run
--record`` passed (SIGNOFF PASS, 28 checks each) with every recorded figure
equal to the last record (``runs/signoff.csv`` unchanged). Both tops ran side
by side with 4 threads, 8 in detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 58 (depth 2)
     - Run 27 (depth 4)
   * - Synthesis, ``signoff run --only size``
     - 34,697 logic cells, 36,157 synthesized (37,551 and 39,161 on run 57)
     - 34,772 and 36,238 (37,529 and 39,142 on run 26)
   * - Floorplan check on the placement
     - starting utilization 0.474 (0.478), chains 3,137 and 3,136 flops,
       72 spare clusters, farthest register 139.0 um, every other item passes
     - 0.473 (0.477), 3,137 and 3,136, 72 clusters, 125.1 um
   * - Placement, ideal clocks, worst slack with the flow's margin
     - -0.131 ns (-0.222 ns)
     - +0.005 ns (-0.308 ns)
   * - After clock tree and its repair
     - +0.124 ns, hold +0.050 ns (-0.260 ns)
     - +0.009 ns, hold +0.050 ns (-0.409 ns)
   * - Global routing
     - 0 overflows, 4,006,650 um
     - 0 overflows, 3,812,174 um
   * - Setup repair on global-route parasitics, worst slack column with the
       0.2 ns margin
     - from -1.210 ns (380 endpoints) to +0.053 ns (-0.743 ns on run 57)
     - from -1.645 ns (221) to -0.035 ns (-0.758 ns on run 26)
   * - After the hold repair and the shift-hold delays
     - setup +0.152 ns, hold +0.120 ns
     - setup +0.160 ns, hold +0.250 ns
   * - Detailed routing
     - 0 violations after the first pass, then 490 nets over the antenna
       ratio, and the first antenna round inserted 2,946 diodes
     - 0 violations after the first pass, then 400 nets over the antenna
       ratio, and the first antenna round inserted 2,563 diodes
   * - Reroute of the first antenna round
     - 37,593 violations after its first iteration; stopped by hand to give
       run 27 the cores
     - 23,941 violations after its first iteration, 859 after its tenth and
       426 after its thirteenth, the later iterations taking 10 to 20
       minutes; stopped by hand with 363 left, because at that pace the four
       rounds left could take hours more

The worst endpoints at global routing are still the merge unit's
``close_reg`` and the engines' ``found_range`` registers, but their repair now
reaches its margin. The found range's next state runs from the range register
through the 40-bit count and one compare with the registered start, in place
of the count, the range end's addition and the range compare.

The antenna rounds now take most of the routing time. Global routing's
jumper repair left 321 violations at depth 4 (1,203 jumpers on 1,023 nets),
and detailed routing left 400 nets over the ratio, against 538 violations and
a first round of 126 nets on depth-4 run 22. Each round places a diode at
every violating pin with a ratio margin of 20, legalizes round them and
routes again. At depth 4 the first round's legalization moved 463 cells, and
its reroute started from about 24,000 violations. Which nets broke the ratio
was not read. Neither top finished its first round, and both runs were
stopped by hand. Where the build folder is kept, the next layout can go on
from each run's global-route database, whose stage stamp depends only on its
inputs.

Open after these runs:

- Neither top of the current RTL has reached GDS or sign-off, so the clock
  ECO, flat timing, the scan, four-state and IR checks and the capture mode
  have not run on it.
- The antenna rounds need a cheaper repair (fewer diodes a net, or jumpers in
  the rounds as in global routing) before the next layout, because these
  rounds converged too slowly.
