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

The first run then stopped with ``Design has unrouted nets``: the reference
clock and link pins overlap their macro pins on met5, so the router gave their
nets no wire. A hook after detailed routing
(``flow/quokka_eoc/route_post_detail.tcl``) now draws a straight met5 wire
from each pin up to the middle of its macro pin and lists any other net left
without wire; there was none.

After the antenna step, 608 nets and 731 pins break the antenna rule
(``check_antennas`` in the flow).

Global-routing timing at ss_100C_1v60 with propagated clocks: setup +0.015 ns,
hold +0.050 ns (estimates on the partition's global-routing abstract).

Sign-off
--------

``make quokka_eoc-final`` first stopped in the GDS merge, because the
serializer has no GDS (``LEF Cell 'eoc_serializer' has no matching GDS/OAS
cell``); the flow now takes ``GDS_ALLOW_EMPTY=eoc_serializer``. The partition's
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

The partitions' ``test_mode`` pins see up to 11 ns of slew: the flow's SDC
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

Run 18's shift-mode hold misses come from the flow's stand-in for ``test_clk``:
the clock is added on the sources of ``clk`` and ``ring_clk`` rather than at the
``test_clk`` port, so the repair sees a slightly different skew between the
trees than sign-off does, and it never sees ``scan_out`` as a timed output of
``test_clk``. The SRAM address pins failed their 0.04 ns slew limit at every
corner until the pins were listed under ``[[timing.macro_pin]]``, after which an
electrical-only run left 83 pins over at ss_100C_1v60 and none at tt or ff.
