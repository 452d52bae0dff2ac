Depth-4 top, rebuild from an empty build
========================================

Top run 2, a fresh build on partition run 2's views, stopped in its antenna
stage on a router error, so the first full pass signed off run 3, which was
run 1's routed database with the later stages run again. This record traces
that error, gives the flow changes that followed, and then the rebuild from an
empty build folder (partition run 3 and top run 4).

DRT-1231 in the antenna stage
-----------------------------

Run 2's five antenna rounds in the routing stage left one net,
``net9218``, from a repair buffer at the bottom edge (y = 8 um) to partition
1's ``scan_in[1]`` pin. With three chains a partition, that pin sits at the
middle of the partition's bottom edge, x = 2357.7 um, right above event queue
0's SRAM (x 1887 to 2570 um), where at depth 2 the two chain pins fall at a
quarter and three quarters of the width. The net crosses the SRAM row on met4,
and its met4 side-area ratio stayed at 16,448 against the 12,872 allowed with
57 diodes beside the pin.

The antenna stage then put a buffer halfway along the span and routed the
changed nets incrementally. Its route stopped in the first iteration::

   [ERROR DRT-1231] Pin u_command_decoder/bunch_number\[16\]_reg/RESET_B does not have access point

The flop lies at (2404.9, 582.1) um, 300 um from the split. Runs on a copy of
run 2's routed database showed that the pin has nothing to do with the split:

.. list-table::
   :header-rows: 1

   * - Incremental route on run 2's routed database
     - Result
   * - No edit at all
     - DRT-1231 on the same pin
   * - No edit, fillers kept
     - DRT-1231
   * - The diode that abuts the flop (``ANTENNA_4063``, on its scan input net) removed, or moved one site
     - DRT-1231
   * - Only the wire of the pin's own net (``net8305``, 37 pins) destroyed
     - routes, 2 violations after the first iteration, 0 at the end
   * - The split, with the wires of all five of the flop's signal nets destroyed
     - routes
   * - A second ``detailed_route`` in the same session after the error, with ``net8305``'s wire destroyed
     - 3,837 violations at 30% of the first iteration, stopped

Both the main route and the fresh session count four standard-cell pins
without an access point (``#stdCellPinNoAp = 4``), and ``pin_access`` alone
gives the pin three preferred access points. The main route reached the pin
with its wire. A fresh session's incremental route keeps that wire and stops
on the pin. This matches a trap known for ECO routes on routed blocks, so the
fix is in the flow and was not traced further into the router.

The split itself had a second fault. Its middle, (2358.9, 324.4) um, lies
inside the SRAM, and the legalizer put the buffer 214 um to the right, beside
the SRAM's edge, so each half would have been about 530 um long.

Flow changes
------------

* ``flow/common/eco_session.sh`` runs an ECO session and, when its route stops
  on DRT-1231, runs it again from the stage's input with the pin's net routed
  anew (``ECO_REROUTE_PINS``, at most four tries, a pin found twice fails).
  The top's antenna stage and clock ECO and the partition's antenna stage run
  through it, at both depths.
* ``span_middle`` moves a middle that lies over a macro or a hard blockage
  along the line to the first point on a row, towards the farthest load first.
  For ``net9218`` that is (2358.1, 538.6) um, just above the SRAM. A middle in
  free rows is unchanged, so the depth-2 partition's split stays at
  (777.4, 73.7) um.
* The antenna stage runs the diode rounds after its route, because the longer
  half now ends at the buffer's input (530 um, ratio 1,582 against 400 on
  met3 without a diode). One round of four diodes cleared it.
* A clock net split by the antenna stage gets a clkbuf_16. Run 1 had split
  ``clknet_3_4_0_clk`` with a buf_4, which drove 229 fF at 0.99 ns of slew
  and made 163 flops up to 0.94 ns later (Insertion below).
* Above depth 2 the top's tree builder adds no dummy loads
  (``flow/quokka_eoc/config.mk``, Insertion below).

On run 2's routed database the changed antenna stage stopped once on the
flop's reset pin, ran again, split ``net9218`` above the SRAM, routed with 0
violations, added four diodes in one round and ended with 0 antenna
violations.

Insertion
---------

Flat timing of run 3 put the main clock's latest register at 5.466 ns
(``u_lane_framer/block_sequence[7]_reg``) against 5.012 ns at depth 2
(``u_merge_unit/eq_write_data[29]_reg``). The clock path from the serializer's
``clk_out`` to the first tree buffer changed by 10 ps and the main tree's
delay cell is the same at both depths. Two branches carry all flops later than
depth 2's latest:

.. list-table::
   :header-rows: 1

   * - Branch (run 3, func, ss_100C_1v60)
     - Flops
     - Latest (ns)
     - Cause
   * - ``clkbuf_3_4_0_clk``
     - 163
     - 5.466
     - Run 1's antenna split put a buf_4 in ``clknet_3_4_0_clk`` (0.935 ns with its net), whose slew slowed the lane framer's gate by 0.219 ns
   * - ``clkbuf_3_5_0_clk``
     - 465
     - 5.439
     - The dummy load ``clkload2`` stood 890 um from its driver, above partition 2, and the net's wire rose from 181 to 554 fF

The partitions' clock pins moved by -0.002 to +0.160 ns and their flops by
0.087 ns on average, and the serializer's lanes kept more than 3.4 ns of setup
and 0.9 ns of hold. The stage delays were read in OpenROAD sessions on run 3's
sign-off database and parasitics, which gave the flat figures to 0.1 ps.

Rebuild
-------

Commit ``e2f54a1`` was built in a fresh clone with an empty build folder
(``make colgroup-views DEPTH=4``, then ``make quokka_eoc-final DEPTH=4``).

.. image:: routed_run4.png
   :alt: Routed depth-4 top run 4, 6340 x 1066.24 um

Partition run 3 took 37 minutes to its views. Its final netlist and its four
views are byte-identical to partition run 2's, and its ``signoff run
--record`` passed every check with the same 18 figures, so the recorded row
did not change.

Top run 4 went through every stage. Its antenna stage split two nets
(``eq_read_data0[20]`` and ``u_merge_unit/close_after_next[8]``) and routed
them in one session, and the diode round cleared both. Without dummy loads the
tree's latest register after the clock tree was 4.703 ns, against 5.012 ns in
runs 1 to 3. The clock ECO made 5 edits, two of which split merge nets over
their slew limit with buffers that the legalizer put above the serializer's
keep-out. Its route ended with one met5 short between two other merge nets
(``u_merge_unit/net8091`` and ``net8107``) that 20 iterations did not clear,
and the stage wrote the database all the same. Sign-off failed ``routing`` and
``lvs`` on that short, and ``macros`` only on the pending row, which no longer
matched a failure: the top was routed on the abstract that it was checked
against.

Runs 5 to 7 ran the clock ECO and final stage again on run 4's antenna-stage
database, each with one more change to the ECO:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the clock ECO
     - Result
   * - 5
     - Route the nets of any violation left again, at most three times, and fail on what is left
     - The same short after each round, between the same two nets at (3177.2, 311.1) um; stopped in round 3
   * - 6
     - A buffer-driven net whose middle stays over a macro or hard blockage gets its driver sized up to buf_12 in place of a split (both nets, ``place8069`` and ``place8151``)
     - The short moved to (3208.5, 294.1) um, still between ``net8091`` and ``net8107``, after the first reroute; stopped
   * - 7
     - Rounds after the first route again every net whose pins span a point within 20 um of a violation (101 nets for run 6's short)
     - The same short after the second and third rounds; stopped by hand

The two nets drive merge-unit gates west of the serializer from repair buffers
east of it, and cross its keep-out on met5, where the tracks are few. The main
route left them clean, and every incremental route that ripped up wires in
their neighbourhood over the keep-out has ended with them touching.

Run 7 also showed a fault in the loop itself: the antenna rounds that it
sources count in a variable of the same name, so its third round ran twice
and would not have stopped. The loop's count has its own name since, and on a
copy of run 6's violation report it stops with ``clock eco: 1 routing
violations left, on net:u_merge_unit/net8091 net:u_merge_unit/net8107``.
With the reroute alone, ``make quokka_eoc-final DEPTH=4`` stopped in the clock
ECO on this short.

Run 8: repair margins
---------------------

The two nets that the ECO repaired were only 5% over their limits (slew
1.581 ns against 1.5 ns, load 0.366 pF against 0.353 pF at ss), and only
because the routing stage's antenna diodes were added after the last repair.
Above depth 2 the top's flow configuration now gives repair_design a slew
margin of 50% and a load margin of 20% (``SLEW_MARGIN``, ``CAP_MARGIN``), at
placement and at global routing, so that no net is left near its limits for
the diodes to push over. Depth 2 keeps its settings.

Run 8 was built from commit ``ee626a0`` in the clone of ``e2f54a1`` on
partition run 3. The flow configuration is an input of the top's synthesis,
so every top stage ran again. The placement repair now found 973 slew
violations and inserted 415 buffers. Global routing gave setup +0.004 ns and
hold +0.153 ns, the antenna stage found no net, and the clock ECO made one
edit (it split the leaf ``clkbuf_leaf_90_clk``), with no net over a limit and
no routing violation. The latest register after the clock tree was 4.634 ns.
Its ``signoff run --record`` passed every check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 3 (open)
     - Top run 8
   * - Verdict
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF PASS, 30 passed (recorded)
   * - Setup, func and ring, ss
     - +0.396 ns
     - +0.295 ns
   * - Hold, every mode, ff
     - +0.056 ns
     - +0.189 ns
   * - Strip power, workload, tt
     - 118.27 mW
     - 117.06 mW
   * - ``clk`` port skew, func / ring, ss
     - 0.357 ns (worst of all)
     - 0.293 / 0.199 ns
   * - ``test_clk`` port skew, shift, ss
     -
     - 0.921 ns
   * - Clock-pin slew, tt
     - 130.4 ps
     - 134.7 ps
   * - IR drop, VPWR
     -
     - 0.743%
   * - Cells, buffers and ties aside
     -
     - 22,497 (ceiling 39,000)
   * - Die area goal
     -
     - 6,759,962 um2 (at most 6,777,300)

The clock ECO's second pass (``make quokka_eoc-eco-again DEPTH=4``) made 0
edits. ``make scan-check``, ``make four-state-check`` and ``make
colgroup-queue-gating`` passed at ``DEPTH=4`` on run 8's netlists (14 chains of
2,178 to 2,252 flops).

.. image:: routed.png
   :alt: Routed depth-4 top run 8, 6340 x 1066.24 um

Flat timing of run 8 with partition run 3 (``make flat-timing DEPTH=4``)
passed all six sessions, and the main clock's latest register is now under the
project's 5.2 ns aim::

   func   ss_100C_1v60  extracted   0.295     0.316    0.000      0.000     clk       3.144        4.836        1.355  PASS
   func   ff_n40C_1v95  extracted   3.896     0.083    0.000      0.000     clk       1.157        1.744        0.465  PASS
   shift  ss_100C_1v60  extracted   3.088     0.463    0.000      0.000     test_clk  4.319        6.338        1.514  PASS
   shift  ff_n40C_1v95  extracted   7.586     0.083    0.000      0.000     test_clk  1.502        2.228        0.550  PASS
   func ss_100C_1v60: 4.836 ns at u_hit_buffer_3/read_data[15]_reg/CLK; top 4.836, partitions 4.727; 30926 flops, 0 stopped by case analysis

The ring mode repeats the func figures. Across the partition boundaries the
column inputs' earliest arrival is -0.266 ns (budget -0.5 ns), the bunch
inputs' -0.340 ns (-0.6 ns) and the word outputs' latest 5.174 ns (6.6 ns).
``make ir-total DEPTH=4`` gives 0.751% on VPWR of the 3% shared limit.

The SRAM read margin (``make quokka_eoc-sram-margin DEPTH=4``)::

   sram margin: derate 1.10, worst read slack 1.0744 ns
   sram margin: zero slack at derate 3.69, u_hit_buffer_3/u_sram/u_macro/dout1[31] to u_hit_buffer_3/read_data[31]_reg/D

Depth 2 gives +4.987 ns and 13.82, and run 3 gave +1.904 ns and 5.61. The path
was not traced. ``make handoff DEPTH=4`` passed on run 8 and partition run 3
(31 files and the flat reports in ``build/handoff_d4``, every input equal to
what the two sign-off runs read).

Depth 2
-------

The flow changes above are shared with depth 2, which was built again on them
in the folder of an earlier depth-2 rebuild (partition and top stages that
were unchanged kept their databases). The partition's antenna stage split
``net1368`` at (777.4, 73.7) um as before, and its final netlist and four views
are byte-identical to release 1.3's partition run 10 (the GDS differs in its
time stamps only). The top was built again from synthesis on commit
``e2f54a1``: its antenna stage finds no net, its clock ECO makes release 1.3's
12 edits, and its final netlist is identical to top run 35's. The clock ECO
stage was run again on ``5ac3e05``, ``af81082`` and ``7122b79``, with no
routing violation to route again and no net to split, and the final netlist
stayed identical each time. ``signoff run`` on both levels of that build
passed (SIGNOFF PASS, 29 and 31 checks) with release 1.3's figures: setup
+0.400 and +0.174 ns, hold +0.033 and +0.112 ns, partition power 9.495 mW and
strip power 113.47 mW. The top's first sign-off run there failed ``lvs``,
``levels`` and ``record`` because it started before the partition's own run
had written its report; the second, after it, passed.
