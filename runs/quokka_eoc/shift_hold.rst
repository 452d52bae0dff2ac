Shift-mode hold at the top
==========================

In shift mode ``test_clk`` enters at its port and reaches both clock trees
through the clock muxes (``u_clock_mux_main`` and ``u_clock_mux_ring``). The
flow cannot time that clock, because ``test_mode`` is held at 0 in the flow SDC.
It times shift with a stand-in ``test_clk`` on the two clock sources
(``u_serializer/clk_out`` and the ``ring_clk`` port), so a path that stays on
one tree is timed as in shift, but a path between the trees or to a port sees
the wrong latencies. The top's last sign-off (route run 18) failed shift hold on
such paths:

.. list-table:: Shift hold at sign-off, route run 18 (ns)
   :header-rows: 1

   * - Path
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``shift_register[31]_reg`` (ring tree) to ``scan_out[1]``
     - -0.361
     - -0.374
     - -0.289
   * - ``status_request_reg`` (ring tree) to its synchronizer (main tree)
     - +0.047
     - -0.221
     - -0.150
   * - ``config_request_reg`` (ring tree) to its synchronizer (main tree)
     - +0.259
     - -0.095
     - -0.072

The output's hold check counts from the mean clock arrival over the registers,
which lies on the main tree, while the ring segment's last shift register is
clocked about 1.2 ns earlier at tt_025C_1v80. Flat timing across both levels
found the same paths (``scan_out[1]`` at -0.144 ns at ss_100C_1v60 and -0.211
ns at ff_n40C_1v95, the synchronizers at -0.150 and -0.072 ns at
ff_n40C_1v95).

Two earlier repairs were dropped. An ECO on the routed database stopped in
detailed routing with DRT-1010 on the database as read back, and a hook after
the clock tree crashed (signal 11) while it replaced the flow SDC with the shift
SDC inside the flow's session.

Fix
---

The shift-hold stage (``make quokka_eoc-shift-hold``) runs between the clock
tree and global routing. It opens ``4_cts.odb`` in its own OpenROAD session for
each corner, with only that corner's views loaded, and times it with the shift
SDC and placement parasitics. Every hold endpoint below the corner's margin is
kept when its path reaches a port or crosses from one tree to the other. Paths
on one tree are left to the flow's own hold repair, which sees them as they are.
The stage writes ``build/quokka_eoc/shift_hold/CORNER.txt`` with the pin that
takes the delay and the delay it needs, and with the delay of one
``dlygate4sd1_1`` and one ``dlygate4sd3_1`` placed at the worst endpoint. For an
output port the pin is the input of the port's buffer, which stays last.

The GRT stage lists these files among its inputs. Its ``route_repair_level``
first picks for each pin the shortest chain of ``dlygate4sd3_1`` cells, with at
most one ``dlygate4sd1_1`` after them, that covers the pin's need at every
corner. It inserts the chain with ``insert_buffer -load_pins`` under the names
``shift_hold_delay*`` and ``shift_hold_net*``, marks the cells dont_touch, and
legalizes and reroutes incrementally. The existing repair, the antenna diodes
and the incremental routes then follow as before.

Margin
------

The stage's estimate was compared with sign-off on the routed top of route run
18. The same session (shift SDC, one corner, placement estimate) was run on
that run's ``final/quokka_eoc.odb`` and then given the sign-off run's extracted
SPEF, with the partition views of that run. With the SPEF it reproduced the
sign-off slacks of the synchronizers to the picosecond and that of
``scan_out[1]`` within 0.04 ns. The estimate was optimistic by up to the
following amounts on the crossings and ports:

.. list-table:: Placement estimate against sign-off extraction, route run 18 (ns)
   :header-rows: 1

   * - Corner
     - Worst optimism
     - At
     - Margin used
   * - ss_100C_1v60
     - 0.339
     - status synchronizer
     - 0.39
   * - tt_025C_1v80
     - 0.176
     - status synchronizer
     - 0.23
   * - ff_n40C_1v95
     - 0.057
     - both synchronizers
     - 0.11

Each margin is the worst optimism plus 0.05 ns. The error grows with the
corner's cell delay, and its cause was not traced. A single margin of 0.15 ns
would have left the status synchronizer 0.19 ns short at ss_100C_1v60 if its
estimate were as far off as on run 18.

Results at global routing
-------------------------

The stage listed one pin at ss_100C_1v60, 14 at tt_025C_1v80 and 18 at
ff_n40C_1v95. The stage's lines at tt_025C_1v80::

   shift hold: scan_out[1]                                          hold  -0.060 setup  39.654
   shift hold: u_ring_controller/u_ring_segment/u_sync_status_request/first_stage_reg/D  hold   0.093 setup  48.815
   shift hold: 260 pins below 0.23 ns left to the flow's repair, on one tree and off the ports
   shift hold: sky130_fd_sc_hd__dlygate4sd1_1 0.215 ns at scan_out_buffer_1/A
   shift hold: sky130_fd_sc_hd__dlygate4sd3_1 0.530 ns at scan_out_buffer_1/A

The GRT stage put one ``dlygate4sd3_1`` ahead of ``scan_out_buffer_1`` and one
``dlygate4sd1_1`` at each of the other 17 pins::

   route: scan_out_buffer_1/A delayed by 1 cells for 0.2488 0.2898 0.1988 ns
   route: u_ring_controller/u_ring_segment/u_sync_status_request/first_stage_reg/D delayed by 1 cells for 0.1366 0.1020 ns
   route: 18 shift-hold delay cells at 18 pins

The pins are ``scan_out[1]`` and ``scan_out[5]``, both synchronizers' first
stages, ``shift_register[16]`` to ``[21]`` of the ring segment, whose parallel
load comes from the main tree, and eight ``config_word`` registers, which load
from the ring tree's shadow register. The GRT stage took 7 min at 3 threads.

Both global-routing databases were timed with the same session on global-route
parasitics, one corner per session (``make quokka_eoc-shift-hold-report``).
Before is the main build's ``5_1_grt.odb`` of the same clock tree.

.. list-table:: Shift hold at global routing (ns)
   :header-rows: 1

   * - Path
     - ss before
     - ss after
     - tt before
     - tt after
     - ff before
     - ff after
   * - ``scan_out[1]``
     - +0.123
     - over +0.5
     - -0.101
     - +0.447
     - -0.124
     - +0.240
   * - ``scan_out[5]``
     - +0.229
     - over +0.5
     - -0.047
     - +0.165
     - -0.079
     - +0.055
   * - status synchronizer
     - over +0.5
     - over +0.5
     - +0.154
     - +0.330
     - +0.050
     - +0.167
   * - config synchronizer
     - over +0.5
     - over +0.5
     - +0.215
     - +0.394
     - +0.092
     - +0.210
   * - ``shift_register[18]``
     - over +0.5
     - over +0.5
     - +0.192
     - +0.412
     - +0.095
     - +0.237
   * - Worst endpoint of all
     - +0.091
     - +0.098
     - -0.101
     - -0.007
     - -0.124
     - -0.039

The worst endpoint left after the change is
``u_merge_unit/g_engine[1].u_head_engine/landing_start[0]_reg`` on the main
tree (-0.007 ns at tt_025C_1v80, -0.039 ns at ff_n40C_1v95). The flow's own
report after global routing shows the same miss in functional mode (``worst
slack min -0.039``), before and after the change, so it is not a shift-mode
path.

Functional and ring modes, timed the same way with ``func.sdc`` and
``ring.sdc``:

.. list-table:: Functional and ring slack at global routing (ns)
   :header-rows: 1

   * - Mode and check
     - Before
     - After
   * - func setup, ss_100C_1v60
     - +0.210
     - +0.199
   * - func hold, ff_n40C_1v95
     - -0.039
     - -0.039
   * - ring setup, ss_100C_1v60
     - +0.264
     - +0.278
   * - ring hold, ff_n40C_1v95
     - -0.039
     - -0.039
   * - Worst func or ring setup through a delay cell, ss_100C_1v60
     - 
     - +3.029
   * - Worst shift setup through a delay cell, tt_025C_1v80
     - 
     - +36.387

The worst func setup path is ``u_merge_unit/u_trigger_store/bits[28]_reg``
before and after, and its 11 ps change comes from the repair. Every path
through a delay cell keeps more than 3 ns of func and ring setup at
ss_100C_1v60, and more than 36 ns of shift setup against the tester's 10 ns
budget in the 50 ns period.

Detailed routing and sign-off
-----------------------------

The top was then routed from this global-routing database (``make
quokka_eoc-route ROUTE_CORES=3``, 26 min of detailed routing, no router marker
left, 115 nets over the antenna rule after routing) and finished with ``make
quokka_eoc-final``. All 18 delay cells are in ``final/quokka_eoc.v``. ``signoff
run signoff/quokka_eoc.toml --only slack -j 3`` then timed it in 150 s, against
the same partition views as the flow (the partition's placement views), so the
figures are estimates in that sense::

   OPEN  slack        66 of 69 items passed, 150 s
         fail hold/func/ff_n40C_1v95: -0.007996 ns (at least 0), u_merge_unit/marked_start_held[2][3]_reg/Q to u_merge_unit/g_engine[2].u_head_engine/landing_length[1]_reg/SCD; 1 of 11601 endpoints miss
   figures: period_ns=12.475 setup_slack_ns=0.37192 hold_slack_ns=-0.007996

The three failing items are the same path in func, ring and shift mode. It
stays on the main tree, so it is not one of the shift-mode paths above.

.. list-table:: Shift hold, global routing after the change against sign-off on the routed top (ns)
   :header-rows: 1

   * - Path
     - tt global route
     - tt sign-off
     - ff global route
     - ff sign-off
     - ss sign-off
   * - ``scan_out[1]``
     - +0.447
     - +0.527
     - +0.240
     - +0.318
     - +1.266
   * - ``scan_out[5]``
     - +0.165
     - +0.265
     - +0.055
     - +0.150
     - +0.816
   * - status synchronizer
     - +0.330
     - +0.231
     - +0.167
     - +0.157
     - +0.827
   * - config synchronizer
     - +0.394
     - +0.283
     - +0.210
     - +0.191
     - +0.918
   * - ``shift_register[18]``
     - +0.412
     - +0.363
     - +0.237
     - +0.208
     - +0.868
   * - Worst shift hold of all
     - -0.007
     - +0.019
     - -0.039
     - -0.008
     - +0.064

Global routing was up to 0.111 ns optimistic against sign-off on these paths
at tt_025C_1v80 and 0.029 ns at ff_n40C_1v95, which the margins cover. Setup
at ss_100C_1v60 is +0.372 ns in func and ring mode and +2.553 ns in shift mode.

Open points
-----------

- The margins were measured on the top of route run 18 and its routed
  partition views. The present top is built on the partition's placement
  views, and its tree differs. On it only the global-routing error above was
  measured.
- Flat timing across both levels was not run on the new top, since the
  partition has not been routed on its new outline.
- ``make quokka_eoc-final`` must get the ``ROUTE_CORES`` of the routing run,
  because the routing stage's stamp includes it, or detailed routing runs
  again.
- The flat misses from ``col_data`` into the partitions' column receivers
  (down to -0.033 ns at ff_n40C_1v95) lie inside the partition. The top sees
  them only through the partition's abstract, where none is within the
  margin, so the stage leaves them to the partition's input budget.
- tt_025C_1v80 is not a flow corner, so a path on one tree that misses hold
  only there is seen by sign-off alone.
- A chain is sized from the cells' early delay. Its late delay is not checked
  against shift setup in the GRT stage, but every listed pin has more than 36
  ns of shift setup.

The stage runs as part of ``make quokka_eoc-grt``, and alone as ``make
quokka_eoc-shift-hold``. ``make quokka_eoc-shift-hold-report`` runs the same
sessions on ``5_1_grt.odb`` with global-route parasitics and lists every
crossing and port path within 0.5 ns, in ``build/quokka_eoc/shift_hold/global_route``.

A session that cannot read an input stops the target. With the partition
views pointed at a folder that does not exist, the report ended with::

   Error: shift_hold.tcl, 6 cannot read file .../no_views/colgroup_ss_100C_1v60.lib.
   make: *** [flow/quokka_eoc/quokka_eoc.mk:145: quokka_eoc-shift-hold-report] Error 1

You can give the sessions fewer threads with ``QUOKKA_SHIFT_HOLD_THREADS``,
which follows ``NUM_CORES`` by default.
