Top floorplan with the SRAMs at the ends
=========================================

Top runs 41 to 46 (depth 2) and depth-4 runs 13 to 18 took the RTL of commit
``386e383`` (head engines of 40 slots), which top run 40 and depth-4 run 12
could not route (26,062 and 48,877 overflows, record ``merge_window.rst``).
They change only the top's floorplan and placement scripts. Each ran with 4
threads from the unchanged synthesis; depth 4 ran from a second checkout
beside depth 2.

Cause in run 40
---------------

The placement of run 40 put each head engine (about 7,900 cells and 76,000
um2) next to the merge unit, in the 1200 um pocket between the event queues
and in the 107 and 113 um bands above and below the SRAM row across the event
queues. The 400 um at each end of the SRAM row, left of ``u_hit_buffer_0`` and
right of ``u_hit_buffer_3``, held no cells. 425 cells of engine 1 and some of
the merge unit lay in the column-port band above partitions 1 and 2, whose
nets could reach the SRAM row only across a partition, on met5.

Runs
----

.. list-table::
   :header-rows: 1

   * - Runs (depth 2 / 4)
     - Change
     - Result
   * - 41 / 13
     - SRAMs packed to the core's ends, 60 um apart, hit buffers outermost,
       event queues inward; the middle 2 mm between the event queues holds
       the merge, its engines, the trigger store and the framer
     - depth 2 placed at +0.087 ns; the clock-tree step stopped
       (``[ERROR RSZ-0086] metersToDbu(-3.0899999921984997e-06) cannot
       convert negative distances``): the buffer for a pin on the left edge of
       ``u_hit_buffer_0`` fell outside the die. Fix: the outer SRAMs stand
       20 um inside the core's ends
   * - 42 / 14
     - a soft blockage over the partition row and the column-port band
     - depth 2: placement +0.242 ns, clock tree +0.054 / +0.050 ns; global
       routing stopped by hand after its 23rd extra iteration with about
       34,000 overflows, nearly all vertical inside the partitions, on the
       nets from the column ports' buffers, which the flow adds ahead of
       global placement and which the blockage had kept under the
       partitions. Depth 4 stopped in macro placement (``[ERROR MPL-0065]
       The movable cells do not fit in the macro placement area.``), since
       the macro placer subtracts the blockage and the partitions under it
       both. Fix: the blockages leave the partitions out, and a step after
       global placement moves each column port's buffer under its port
   * - 43 / 15
     - that fix
     - depth 2: placement +0.302 ns, clock tree +0.166 / +0.050 ns, global
       routing 154 overflows (met1 25, met2 3, met3 91, met4 14, met5 21);
       depth 4: +0.650 ns, +0.208 / +0.051 ns, 76 overflows. They lie at the
       inner ends of the event queues, most under ``u_event_queue_0``'s
       lower right corner (x 2150 to 2200 um, y 0 to 150 um), where the hit
       buffers' read buses turn into the middle past engine 0's cells
   * - 44 / 16
     - soft blockages over the bands above and below both event queues
     - the spare step stopped: ``spares: u_event_queue_1/read_data\[17\]_reg
       at 4503.5 108.95 um has no anchor within reach``. The SRAM capture
       registers stand under the event queue's data pins, and the step took
       no grid point inside a blockage. Fix: soft blockages hold only the
       global placer, so spare clusters may stand in them
   * - 45 / 17
     - that fix
     - depth 2: placement -0.808 ns, clock tree +0.061 / +0.050 ns, global
       routing 1,900 overflows; depth 4: -0.080 ns, -0.001 / +0.051 ns, 281.
       The placer split engines 0 and 3 and the hit-buffer writers across
       the blocked bands: the cells that serve the hit buffers' read ports
       went under the hit buffers and into the channels beside them, and the
       overflow moved to x 1200 to 1700 um. Not kept
   * - 46 / 18
     - in place of 44: soft blockages 120 um either side of each event
       queue's inner end, in both bands
     - depth 2: placement -0.026 ns, clock tree +0.208 / +0.050 ns, global
       routing 1,929 overflows; depth 4: 864. Not kept
   * - 47 / 19
     - the floorplan of run 43; global-routing layer adjustments met1 0.4,
       met2 0.3, met3 and met4 0 (from 0.45, 0.35, 0.1 and 0.1)
     - global routing 0 overflows at both depths. Depth 2: placement +0.302
       ns, clock tree +0.166 / +0.050 ns, +0.006 / +0.206 ns after the global
       route's repairs, then detailed routing. Depth 4 stopped in the global
       route's repair: ``[ERROR RSZ-3006] Failed to insert buffer before loads
       for net net12855``, after ``Load pin 'shift_hold_delay20436/A' is
       dont_touch``. At depth 4 six partition scan inputs need a shift-hold
       delay cell, which the stage holds, and their nets from the bottom-edge
       scan ports cross the SRAM row. Fix: a chain at a partition pin is led
       through a plain buffer that the repair may buffer ahead of. Depth 2
       has no such chain (its 28 chains end on top registers), so the change
       leaves its global route as run 47 made it
   * - 19, continued
     - that fix, from the global route on
     - 0 overflows, +0.174 / +0.195 ns after the global route's repairs, then
       detailed routing

Layer adjustments
-----------------

Runs 44 to 46 show that the placer answers a blockage beside the event
queues by moving cells further away, not by leaving the corners free. The
overflows of run 43 are few and lie where the read buses turn, on met1 and
met3, while the top uses 35% of met3 and 10% of met4 overall. A global route
of run 43's clock-tree database in a separate OpenROAD session (3 threads,
``global_route -congestion_iterations 30``, without the flow's pin-access
step) gave these totals; the session also counted the serializer's
``link_p``, ``link_n`` and ``ref_clk`` nets, which the flow's global route
does not report, and those are left out here:

.. list-table::
   :header-rows: 1

   * - Adjustment (met1, met2, met3, met4)
     - Overflows
   * - 0.45, 0.35, 0.1, 0.1 (the flow's)
     - 148 with the serializer's nets
   * - 0.4, 0.3, 0.05, 0.05
     - 11
   * - 0.35, 0.25, 0.05, 0.05
     - 5
   * - 0.4, 0.3, 0, 0
     - 1

Runs 47 and 19 take the last, which keeps met1 and met2 headroom for the
detailed router where the cells are, and gives up the reserve on the two
layers that the top barely uses.

To GDS
------

Both tops went on with ``make quokka_eoc-final`` (8 threads for the routing
steps). Depth 2 (run 47): detailed routing ended with 0 violations after 10
iterations, five antenna rounds followed, the antenna stage split 6 nets, and
the clock ECO made 15 edits. Its stamp for the global route predates the
change for chains at partition pins, which adds no cell at depth 2, so a
rebuild from the commit runs that stage again. Depth 4 (run 19): 0 violations,
the antenna stage split no net, and the clock ECO made 8 edits.

Sign-off
--------

``signoff run --record`` on each top, beside the other's:

.. list-table::
   :header-rows: 1

   * - Item
     - Depth 2 (run 47)
     - Depth 4 (run 19)
   * - Verdict
     - SIGNOFF FAIL: 28 passed; failed slack (above) and levels (the partition's report predates the last head-engine change, which its bench simulates)
     - SIGNOFF FAIL: 28 passed; failed slack (above) and levels (as at depth 2)
   * - Setup, func and ring, ss
     - -0.050 ns at 1 of 18,399 endpoints: ``u_merge_unit/g_engine[2].u_head_engine/landing_reg/Q``
       to ``u_merge_unit/close_reg/D``
     - -0.052 ns at 2 of 18,341 endpoints (0.070 ns in all):
       ``u_merge_unit/g_engine[3].u_head_engine/front[4]_reg/Q`` to
       ``u_merge_unit/marked_start_held[3][4]_reg/D``
   * - Hold, func and ring, ff
     - +0.173 ns
     - +0.096 ns
   * - Shift and capture, setup (ss) / hold (ff)
     - +1.346 / +0.126 ns
     - +3.117 / +0.096 ns

The partition's report that ``levels`` read came from a sign-off run before
the last head-engine change (commit ``386e383``), and the partition's bench
simulates the top's RTL. The partition's ``signoff run --record`` on the
current RTL passed again with the same recorded figures (SIGNOFF PASS, 28
checks), and ``signoff run signoff/quokka_eoc.toml --only levels`` then
passes on top run 47. The same holds at depth 4: ``colgroup_d4``'s sign-off
passed again with unchanged figures, and ``levels`` then passes on run 19.

The depth-2 path leaves head engine 2's clock leaf at 4.458 ns and reaches
``close_reg``, whose leaf arrives 3.374 ns after the edge, 1.084 ns earlier:
the launch register sits on a deep branch of the tree in the middle, and the
closing register on a short one. Its logic runs through the engine's settled
test and the merge unit's four-engine decision (14 cells, 10.48 ns from the
clock pin). The global route's repair had left it +0.006 ns on estimated
wires, under its 0.2 ns margin.

Open after these runs:

- Setup at both depths misses by about 0.05 ns on the engines' paths into the
  merge unit's registers. A setup round on the routed databases (repair or
  resizing of these paths with the sign-off's parasitics, as the clock ECO
  does for hold) was not written in this session.
- ``make quokka_eoc-checks`` on run 47: ``u_hit_buffer_1/read_pending_reg``
  lies 158.6 um from the nearest complete spare cluster (limit 150 um).
- ``make flat-timing`` on run 47 (after the partition's sign-off was run
  again; the first pass lost its shift and capture sessions while that run
  emptied the partition's sign-off folder): func and ring setup -0.050 ns at
  ss, hold +0.048 ns at ff; shift and capture setup +1.021 ns, hold +0.048 ns;
  main-clock insertion 5.061 ns at most. ``make ir-total``: VPWR 0.788%
  (run 47) and 0.781% (run 19), within 3%. ``make quokka_eoc-eco-again`` was
  not run on these tops, nor flat timing at depth 4.
