Top routing
===========

Run 15 took the top from the global routes of run 14 (64 overflows, see
``quokka_eoc/clock_tree.rst``) through detailed routing, on the RTL of commit
``fa859cd`` and the partition's abstract from its global-routing database. It
used 12 threads and at most 12 router iterations.

Antenna repair
--------------

With global routing allowed to end with its last overflows, the antenna repair
inserted 860 jumpers and then 2,066 diodes, and its own incremental routing
stopped::

   [INFO GRT-0012] Found 1005 antenna violations.
   [INFO GRT-0302] Inserted 860 jumpers for 663 nets.
   [INFO GRT-0012] Found 531 antenna violations.
   [INFO GRT-0015] Inserted 2066 diodes.
   Error: global_route.tcl, 121 GRT-0232

An earlier attempt had stopped on the reference clock net, which the floorplan
keeps from port buffering (ODB-0373). The top's antenna repair is left out
until the congestion near the serializer is gone, and the violations are
listed.

Detailed routing
----------------

The router converged quickly, unlike the partition's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 11
   * - Markers
     - 18,179
     - 6,831
     - 5,928
     - 1,042
     - 13, 8, then 7

About 2 min an iteration after the first, 12 min in all. The seven left are on
met1 and met2::

   Viol/Layer        met1   met2
   Metal Spacing        4      2
   Short                1      0

The first run then stopped with ``Design has unrouted nets``. The reference
clock and link pins overlap their macro pins on met5, so the router gave their
nets no wire. A hook after detailed routing
(``flow/quokka_eoc/route_post_detail.tcl``) now draws a straight met5 wire
from each pin up to the middle of its macro pin and lists any other net left
without wire; there was none.

After the antenna step, 608 nets and 731 pins break the antenna rule
(``check_antennas`` in the flow).

Global-routing timing at ss_100C_1v60 with propagated clocks was
setup +0.015 ns and hold +0.050 ns (estimates on the partition's
global-routing abstract).

Sign-off
--------

``make quokka_eoc-final`` first stopped in the GDS merge, because the
serializer has no GDS (``LEF Cell 'eoc_serializer' has no matching GDS/OAS
cell``). The flow now takes ``GDS_ALLOW_EMPTY=eoc_serializer``. The partition's
GDS is merged from ``build/colgroup/final``.

The full ``signoff run`` (all checks but ``drc`` and ``lvs``, which ran beside
it with ``--out build/signoff/quokka_eoc.decks``) ended in FAIL. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func and ring, ss_100C_1v60
     - -0.124 ns, one endpoint: ``close_after_next[0]_reg`` to
       ``u_trigger_store/current_bit_reg``
   * - Hold, func and ring, ff_n40C_1v95
     - +0.034 ns
   * - Shift mode, ss_100C_1v60
     - recovery -4.66 ns from ``rst_n``; setup -3.87 ns from ``rst_ring_n``;
       hold -1.43 ns in the ring segment's status transfer
   * - Router markers, LVS
     - 5; one short (VPWR with ``u_merge_unit/net8610``)
   * - Antenna nets
     - 608
   * - Port skew at the clk port registers, ss
     - 1.00 ns (limit 0.5 ns with macros)
   * - Clock-pin slew, tt
     - 900 ps on 522 ``ring_clk`` pins behind the ring clock mux
   * - Static IR drop
     - 0.707% (12.7 mV on VPWR)
   * - Power
     - 146 mW
   * - Utilization, cells, taps and macros over the core
     - 61.9%

The partitions' ``test_mode`` pins see up to 11 ns of slew. The flow's SDC
holds ``test_mode`` by case analysis, and the repair leaves such nets
unbuffered. The ``macros`` check found the partition's routed LEF 0.39 um wider
in its obstructions than the global-routing abstract that the top was built
on.

Runs 17 and 18, on the routed partition
---------------------------------------

Both runs place and route the top from synthesis on the views of the
partition's run 6 (``runs/colgroup/detailed_route.rst``), with the clock
trunks of ``runs/quokka_eoc/clock_trunk.rst``. Run 17 is the top part of
``make signoff`` from an empty build folder (commit e3a7926). Its flow SDC
stopped ``clk`` and ``ring_clk`` at the clock muxes after the tree
(``runs/make_signoff.rst``), so no functional path was repaired after the tree.
Run 18 is the same flow with that fixed (commit 427e812)::

   run 18, clock tree:      worst slack max 0.219, worst slack min 0.050
   run 18, global routing:  worst slack max 0.176, worst slack min 0.051, Total Overflow 60
   run 18, detailed route:  18631 6870 5951 1092 146 27 4 4 2 2 2 2 markers

.. list-table:: Sign-off of runs 17 and 18
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup, func and ring, ss_100C_1v60
     - -1.392 ns, 87 endpoints
     - +0.008 ns
   * - Hold, func and ring, worst corner
     - met
     - +0.043 ns (ff_n40C_1v95)
   * - Shift mode
     - output hold -0.377 ns at ``scan_out[1]``
     - output hold -0.361 ns at ``scan_out[1]``; hold -0.221 ns (tt) and -0.150 ns (ff) into a ring synchronizer
   * - Router markers
     - 3
     - 1
   * - Antenna nets
     - 639
     - 635
   * - Port skew at the clk port registers, ss
     -
     - 0.804 ns
   * - Clock-pin slew, tt
     -
     - 541.6 ps on 416 pins, behind the hit-buffer writers' clock gates
   * - Static IR drop, VPWR
     -
     - 0.807%
   * - Power
     -
     - 137 mW
   * - Delay cells added for hold
     - 511
     - 498

Run 18's shift-mode hold misses come from the flow's stand-in for ``test_clk``.
The clock is added on the sources of ``clk`` and ``ring_clk`` rather than at the
``test_clk`` port, so the repair sees a slightly different skew between the
trees than sign-off does, and it never sees ``scan_out`` as a timed output of
``test_clk``. The SRAM address pins failed their 0.04 ns slew limit at every
corner until the pins were listed under ``[[timing.macro_pin]]``, after which an
electrical-only run left 83 pins over at ss_100C_1v60 and none at tt or ff.

Run 19, global routing without overflow
---------------------------------------

Run 19 takes the clock-tree database of run 18 through global routing again
with the new ``flow/quokka_eoc/route_pre.tcl`` and ``flow/common/route_post.tcl``
(``make quokka_eoc-grt``). It stops at global routing, so detailed routing and
sign-off have not been run on it.

Run 18's congestion report named the nets of all 60 overflows, and none of them
is a lane, a strap or a pocket crossing. Of its 57 marked gcells, 55 are on
``ref_clk``, ``link_p`` and ``link_n``, whose bottom-edge pins already overlap
their macro pins on met5. The global router still took each of them about 40 um
up through the keep-out, and every step up needs vertical capacity, which met5
does not have and met1 to met4 are blocked there. The other two are at
``clk_out``. The pin sits on the macro's top edge inside the keep-out, and the
router found no way out of its gcell. It then took the net about 700 um round
the keep-out to the clock mux that sits 41 um straight above the pin. The
picture shows the markers and these guides of run 18 around the serializer.

.. image:: serializer_overflow.png

The fix is in the routing hooks:

* The nine pad nets are special during routing, so neither router takes them,
  and the hook after detailed routing draws their met5 wires as before.
* ``clk_out`` is special during global routing. After the last incremental
  route, it is made a signal net again with guides straight up its column on
  met5 and along the mux's row, then down to met1 at the mux. The detailed
  router must take met5 across its direction there, so this is the first thing
  to check after detailed routing.
* ``-allow_congestion`` is gone, and the antenna repair runs again
  (``repair_antennas -iterations 5 -ratio_margin 30``).
* Repair after global routing uses a 50% slew margin and a 20% capacitance
  margin. Before the diodes, ``test_mode`` gets a ``buf_8`` at its port and is
  freed from case analysis for one ``repair_design``, then ``repair_timing``
  runs again. The diodes are the last placement change.

The first two attempts stopped at the end of the antenna repair::

   [INFO GRT-0015] Inserted 110 diodes.
   [ERROR EST-0104] inconsistent parasitics state

The resizer stops with EST-0104 when it starts on stale parasitics, which the
diodes of the last pass leave behind. Which command met them was not isolated.
With the electrical repair moved ahead of the antenna repair, so that only
``check_antennas`` and the timing report follow it, the stage ran through.

Run 19's log::

   Total          1681838        317133           18.86%             0 /  0 /  0
   [INFO RSZ-0034] Found 1522 slew violations.
   [INFO RSZ-0038] Inserted 441 buffers in 381 nets.
   route: test_mode buffered at its port
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO GRT-0012] Found 811 antenna violations.
   [INFO GRT-0302] Inserted 699 jumpers for 579 nets.
   [INFO GRT-0015] Inserted 1327 diodes.
   ...
   [INFO GRT-0015] Inserted 68 diodes.
   route: serializer_clock guided on met5 from row 41 to row 48
   [INFO ANT-0002] Found 4 net violations.
   worst slack max 0.206
   worst slack min 0.039

The electrical figures come from ``report_check_types -max_slew
-max_capacitance`` on the global routes, one corner a session with that
corner's cell, serializer and partition Liberty (the SRAM's typical view at
both) and the flow's SDC of the stage, so ``test_mode`` is held at 0 there.

.. list-table:: Global routing of runs 18 and 19
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Overflow
     - 60 (allowed)
     - 0
   * - Antenna nets (``check_antennas``)
     - 677 (repair left out)
     - 4
   * - Pins over 1.5 ns slew, ss_100C_1v60
     - 11 (worst ``wire9551/A`` 2.00 ns, ``test_mode`` 1.92 ns)
     - 0
   * - Drivers over their capacitance limit, ss_100C_1v60
     - 2 (``dout1[19]`` and ``dout1[5]`` of ``u_hit_buffer_0``, 29 fF against 28 fF)
     - 0
   * - Drivers over their capacitance limit, tt_025C_1v80
     - the same 2
     - 0
   * - Setup, ss_100C_1v60 (flow)
     - +0.176 ns
     - +0.206 ns
   * - Hold (flow)
     - +0.051 ns
     - +0.039 ns
   * - Diodes and jumpers
     - none
     - 2,203 diodes, 805 jumpers

The four nets left over the antenna ratio are SRAM inputs of the event queues
(``u_event_queue_0/u_sram/net8214``, ``u_event_queue_1/u_sram/net8203``,
``net10201`` and ``net10202``), with side-area ratios above 11,000 that the
fifth pass did not bring down. Hold came out at +0.039 ns, under the flow's
0.05 ns margin but met. The sign-off figures of run 18 (83 pins over the slew
limit, 17 drivers over their capacitance) were measured on extracted wires
after detailed routing, so run 19 is not comparable with them until it is
routed and signed off. Not yet checked: detailed routing of ``clk_out`` along
its hand-made guides, the pad nets' wires from the hook after detailed
routing, and sign-off's antenna, LVS and electrical checks.

Runs 20 and 21, on the reworked partition
-----------------------------------------

Run 20 (commit e264343) is the top's whole flow on partition run 8, with the
new clock tree, the routing hooks, the shift-hold stage
(``runs/quokka_eoc/shift_hold.rst``) and the stock antenna repair after
detailed routing. Global routing ended with no overflow, setup +0.179 ns and
hold +0.038 ns. The detailed router stopped at its twelve-iteration cap in every
antenna round with 4 to 29 markers, all where cells stood against the
serializer's routing blockage::

   Markers after each iteration: 20,150  8,891  7,796  1,238  41  14  14  4  4  4  4  4
   Metal Spacing  obstruction  net9093                  met2 (3107.86, 330.90)
   Metal Spacing  obstruction  test_mode_buffered11732  met1 (2929.995, 88.455)
   Short          VPWR         u_merge_unit/net11478    met1 (3193.48, 331.60)

Its sign-off run, stopped before the end, also showed 102 nets without
parasitics (the clock-gate copies' names held brackets that OpenSTA did not
match in the SPEF), the shift-hold delay cells on no supply net, seven SRAM
address nets over the antenna ratio and hold -0.203 ns at ss_100C_1v60 on scan
paths between head engines.

Run 21 (commit c725240) keeps cells 2 um clear of the routing blockage, names
the gate copies without brackets, repairs hold at global routing with 0.25 ns
to spare and uses the partition's antenna rounds. Global routing ended with
setup +0.264 ns and hold +0.126 ns, and the detailed router converged to no
marker in the first pass and in each antenna round. Its sign-off run meets
setup (+0.528 ns at ss) and hold (+0.107 ns at ff) in every mode, and fails on
the items listed in ``signoff/pending``: a probe cell taken as a buffer by the
tree step's repair, the shift-hold cells' supplies, slew at SRAM address pins
after the antenna diodes, one antenna net, and the clock skew and slew rows.
The final report of the flow stopped on the probe cell (PSM-0069, "Check
connectivity failed on VPWR"), and the GDS was written by ``do-gds`` by hand
for the sign-off run.

Run 22 (commit 3208789) sets the flow's dont-use list ahead of the tree
step's repair and was synthesized on partition run 9's views. Global routing
ended with setup +0.209 ns and hold +0.185 ns, and the detailed router
converged to no marker in the first pass and in each of five antenna rounds
(10 nets left to the fifth, 2 after it). Its flow did not connect the
shift-hold cells' supplies either, so ``make quokka_eoc-supply-eco`` connected
them on the final database (120 supply pins on no net before, 0 after).
``global_connect`` passes over ``dont_touch`` cells, and the script lifts the
hold around it. Its sign-off run passes setup (+0.620 ns at ss) and hold
(+0.150 ns at ff, shift) in every mode, routing, DRC, LVS, the grid and IR
(0.783%), and leaves open two SRAM address nets over the antenna ratio, 21
clock-gate clock pins at 1.535 ns of slew, the top's port skew (0.608 ns
against 0.5 ns) and shift port skew (2.49 ns against 1.5 ns), and clock slew
of 150.67 ps on 8 pins.

Runs 23 and 24, SRAM pin buffers, tree repair and the clock ECO
---------------------------------------------------------------

Run 23 (commit d33c784, the clock tree and global routing of run 22's placement
built again) buffers every driven SRAM input at its pin. In run 22 the two nets
left over the antenna ratio ran about 300 and 500 um of met3 into an SRAM
address pin, whose view gives 0.06 um2 of gate. One of them had 22 diodes
beside the pin and still read 14,870 against the rule's ceiling of 11,600,
which no number of diodes raises. Each of the 312 driven SRAM inputs now gets a
``buf_2`` just outside its pin, and the stub from the buffer to the pin is held
(``dont_touch`` on the net), so repair neither removes the buffer nor buffers
the stub. Holding the buffer itself stopped hold repair at global routing
(RSZ-3006), since repair buffers the buffer's input.

Global routing of run 23 ended without overflow, with setup +0.250 ns and hold
+0.207 ns on the global routes. After detailed routing (no marker after the
seventh iteration), the antenna rounds found 136 nets, then 22, 5 and 0.

.. list-table:: Sign-off of run 23
   :header-rows: 1

   * - Check
     - Run 22
     - Run 23
   * - Antenna
     - 2 nets over (SRAM address, met3)
     - pass
   * - Electrical, ss_100C_1v60
     - 21 clock-gate pins over 1.5 ns
     - pass
   * - Clocks
     - port skew 0.608 ns (clk), 2.489 ns (test_clk, shift), 8 pins over 150 ps
     - port skew 0.701 ns (clk), 1.893 ns (test_clk, shift), slew pass (147.99 ps)
   * - Setup / hold, worst
     - +0.620 / +0.150 ns
     - +0.592 / +0.120 ns
   * - IR drop, VPWR
     - 0.783%
     - 0.778%
   * - Routing markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Run 24 is run 23's routed database after the clock ECO stage
(``flow/quokka_eoc/clock_eco.tcl`` with ``flow/quokka_eoc/clock_eco.txt``),
which ``make quokka_eoc-final`` now runs between detailed routing and the final
stage. It puts a ``clkdlybuf4s15_1`` in front of the chain-0 tail register's
clock pin (0.70 ns early against the 0.5 ns window) and a ``clkdlybuf4s25_1``
in front of ``config_request_reg``'s (1.89 ns early in shift against 1.5 ns),
and a ``dlygate4sd3_1`` in front of each register's scan input, which had 0.26
to 0.28 ns of hold at ff_n40C_1v95. The stage removes the fillers, places the
four cells with every other cell locked, routes the changed nets again, runs
the antenna rounds and fills. Its detailed route ended with no marker and no
antenna violation. The first version of the stage lost the met5 wires from the
link and reference-clock pins to the serializer, which sign-off's parasitics
check showed as 9 nets without parasitics, so the stage now also runs the
routing stage's post-route script, which draws them again.

Run 24 was made by calling the ECO script and the flow's final stage by hand on
a copy of run 23's variant, because the stage stamps of run 23 did not match a
comment change in ``cts_post.tcl`` made after its tree step. The comment is the
only difference.
