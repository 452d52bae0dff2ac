Top clock tree and global routing
=================================

These runs took the placed top through the clock tree towards global routing,
on the partition's abstract from its clock-tree or global-routing database
(``build/colgroup/trial_views``, written by the flow's abstract step one corner
per session), since the routed partition was not ready. All figures are at
ss_100C_1v60 with placement parasitics, so they are estimates.

Tree builder crash
------------------

The first tree stopped in the builder's balancing of macro trees against
register trees::

   [INFO CTS-0033] Balancing latency for clock clk
   Signal 11 received
    2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
    3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin
    5# cts::TritonCTS::balanceMacroRegisterLatencies() in /usr/local/bin/openroad.bin

That balancing runs only with insertion delay enabled, so the top's
``CTS_ARGS`` add ``-no_insertion_delay``. The partitions' clock pins and the
SRAMs then sit on their own macro tree without delay buffers.

SRAM clock pins
---------------

One run took the SRAMs' clock pins off the net before the tree and joined each
to the nearest leaf of the register tree afterwards. Most top registers are
behind clock gates, so the nearest ungated leaf was up to 1720 um from an SRAM
pin, and such a wire would break the clock slew limit. The hook was dropped.
With the stock macro tree, the SRAM clock pins arrive at 3.6 to 4.7 ns and the
top's register clock pins at a median of 4.7 ns (placement estimate).

Insertion
---------

The path to a trigger-store flop shows the top's tree::

   0.000   12.475 ^ u_serializer/clk_out (eoc_serializer)
   0.137   12.612 v u_clock_mux_main/_4_/Y (sky130_fd_sc_hd__nand2_1)
   0.266   12.878 ^ u_clock_mux_main/_6_/Y (sky130_fd_sc_hd__nand2_1)
   0.434   13.313 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   ...     (seven clkbuf_16 levels)
   0.001   15.673 ^ u_merge_unit/u_trigger_store/bits[38]_reg/CLK (sky130_fd_sc_hd__sdfrtp_1)

The partitions' clock pins arrive at 3.6 to 4.7 ns, and their own trees add
2.6 to 3.2 ns (the abstract's ``min_clock_tree_path`` and
``max_clock_tree_path``). Flat, after both trees, the partitions' flops see up
to 7.92 ns (``runs/checks.rst``), against the Specification's 5.5 ns. The
dedicated trunk from the clock mux to the partitions' clock pins (Floorplan,
Clock structure) had not been built, and the stock tree reached them through
as many levels as any register.

Hold at the column inputs
-------------------------

The clock-tree repair inserted 6,434 hold buffers (6,162 in the run with the
registered closing decision). They sit on the column inputs of the partitions:

.. list-table::
   :header-rows: 1

   * - Load
     - Hold buffers driving it
   * - ``u_colgroup_0/col_data``
     - 549
   * - ``u_colgroup_1/col_data``
     - 473
   * - ``u_colgroup_2/col_data``
     - 446
   * - ``u_colgroup_3/col_data``
     - 576

The partition's Liberty view asks for about 1.8 ns of hold at ``col_data``
against its clock pin (``hold_rising`` 1.79 ns at ``col_data[0]`` in the slow
view), because its own tree delays the capturing flops by 2.6 to 3.2 ns. The
top's budget starts the column data at the mean clock arrival at the port
registers with a minimum of 0 ns, and at the top those are the partitions'
clock pins. This is the second review's case 4. It was open at this run
(``signoff/pending``: ``column_input_hold``) and closed at top run 21, and on
top run 24 the top's sign-off gives the column inputs +0.657 ns of hold at
ff_n40C_1v95 (Integration notes, "Partition port budgets").

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - 1
     - Event queues 60 um from the keep-out, placement density 0.55
     - not converged; 18,960 in the report after 25 iterations, between
       x = 2000 and 4000 um
   * - 2
     - Placement density 0.40
     - not converged; same area
   * - 3
     - Event queues 360 um clear of the keep-out
       (``flow/quokka_eoc/outline.py``, ``centre_logic_um``)
     - 1,044: the column-port band above the partitions (its input and hold
       buffers), the lanes at the keep-out, the link and reference-clock pins
   * - 4
     - Column-port band 70 um (``TOP_PORT_BAND``); met5 straps kept 150 um
       clear of the keep-out on each side; no met5 adjustment
     - 64: 6 on lanes at the keep-out's edge, 2 on ``clk_out``, the rest on
       the link and reference-clock nets, which had to run 40 um straight
       down on met5
   * - 5
     - Lane pins on every second met5 track; the link and reference-clock
       pins run up to their macro pins; ``-allow_congestion`` on every global
       route call
     - see the top's detailed routing

In run 1 the congestion report, binned in 250 x 60 um tiles, had 10,023
horizontal and 8,937 vertical overflow in the channels beside the serializer
and above it, where the merge, the trigger store and the framer sit.

The timing-driven pass of global routing crashed once (signal 11 in
``est::MakeWireParasitics::layerRC``), so the top routes with
``-critical_nets_percentage 0``.

Gated branches
--------------

These runs rebuilt the top from its placement at commit ``427e812`` (the
main build's ``3_place.odb``) through the clock tree, and the last one
through global routing, on the routed partition's views. Figures are at
ss_100C_1v60 with placement parasitics unless a line says otherwise. Clock-pin
slew counts register clock pins over 150 ps at tt_025C_1v80, the SRAM and
partition pins aside.

Cause
~~~~~

The gated branches did get trees, but poor ones, for three reasons.

- Each hit-buffer writer's gates drive registers in two clumps up to 1.8 mm
  apart: 35 at the partition's word bus and about 20 beside the merge or the
  SRAM. The builder's H-tree for such a gate puts its buffers at the middle of
  the sink region, between the clumps, so one leaf of ``u_hb_writer_0``
  spanned 805 to 2595 um (541 ps of slew at the routed top).
- The builder clusters sinks only on nets of more than 200 sinks and stops
  dividing a smaller gated net at 15 sinks. A head engine's slot registers
  spread over 300 um, so its leaves carried 140 fF of wire and 150 to 190 ps
  of slew. These were 300 of the 416 pins over the limit at the routed top.
- A gate is clustered with registers behind a leaf buffer, and its own tree
  then adds a root, one or two branch levels and a leaf. The writers' flops
  waited for 14 cells::

     2.594 ^ clkbuf_3_7_0_clk/X
     3.486 ^ clkbuf_4_14__f_clk/X
     4.070 ^ clkbuf_leaf_79_clk/X
     4.416 ^ u_hb_writer_3/_654_/GCLK
     4.834 ^ clkbuf_0_u_hb_writer_3/_325_/X
     5.250 ^ clkbuf_1_0_0_u_hb_writer_3/_325_/X
     5.534 ^ clkbuf_1_0_1_u_hb_writer_3/_325_/X
     6.028 ^ clkbuf_2_0__f_u_hb_writer_3/_325_/X
     6.325 ^ u_hb_writer_3/write_data[4]_reg/CLK

The gates are neither placed badly for their clumps nor marked don't-touch,
and they exist before the tree, since synthesis inserts them. The top's tree
is built without ``-clk_nets``, so the rule that only listed gated nets get a
tree does not apply here.

Fix
~~~

``flow/quokka_eoc/cts_pre.tcl`` copies every clock gate whose registers form
clumps more than 150 um apart, one copy for each clump at its centre (33
copies, 4 of them for the writers' word-bus and merge clumps).
``flow/quokka_eoc/cts_post.tcl`` then, after the builder:

1. moves each gate's clock pin from its leaf buffer to that buffer's input net
   (138 gates), and removes leaf buffers left with only a dummy load,
2. removes the builder's buffers below each gate and drives the registers
   through one buffer for each group of about 100 um and 16 registers at
   most (k-means), with one more buffer beside the gate where there are
   several groups, because the gate took 0.8 ns into six groups 600 um apart,
3. gives SRAM clock pins and registers more than 150 um from their tree
   buffer a buffer of their own (18 buffers).

``CTS_ARGS`` adds ``-distance_between_buffers 800``. The builder had placed
its H-tree buffers about 450 um apart, so a path took seven ``clkbuf_16``
from the mux to a leaf. With 800 um it takes four (path depth 4 to 5 against
7 to 8), and the top's flops arrive 0.5 ns earlier.

.. list-table:: Runs, tree step
   :header-rows: 1

   * - Run
     - Change
     - Top flops (ns)
     - Over 5.2 ns
     - Slew over 150 ps
     - Hold buffers
   * - before
     - commit ``427e812``
     - 3.55 to 6.33
     - 737
     - 316
     - 451
   * - 1
     - gate copies, gates above their leaf buffers, wide leaves split
     - 3.55 to 5.51
     - 237
     - 0
     - 319
   * - 3
     - gate trees rebuilt one level deep, gates left behind their leaf buffers
     - 3.55 to 5.72
     - 548
     - 2
     - 418
   * - 4
     - as 3, gates above their leaf buffers, a buffer beside the gate
     - 3.55 to 5.27
     - 37
     - 2
     - 224
   * - 5
     - as 4, sinks far from their tree buffer buffered
     - 3.55 to 5.27
     - 37
     - 13
     - 226
   * - 6
     - as 5, groups of 16 at most, ``-distance_between_buffers 800``
     - 3.10 to 4.83
     - 0
     - 13
     - 549

Run 2 let a gate drive up to 16 registers directly, which gave 93 slew
misses, and is left out. The 13 registers of runs 5 and 6 are in
``u_merge_unit`` at 151.5 ps, one leaf of the builder's main tree. Hold
buffers rose in run 6 because the top's flops now arrive before the
partitions' (mostly ``u_ring_controller`` paths in the added shift clock and
``col_data`` into the partitions).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 6
   * - Latest top flop, ss_100C_1v60, tree step
     - 6.325 ns (``u_hb_writer_3/write_data[4]_reg``)
     - 4.831 ns (a head engine's ``slot_start`` register)
   * - Hit-buffer writers' flops
     - 3.64 to 6.33 ns
     - 2.97 to 4.43 ns
   * - Partition flops (pin and the view's 2.84 ns)
     - 5.15 ns
     - 5.15 ns (unchanged trunks)
   * - Register clock pins over 150 ps, tt_025C_1v80
     - 316 (worst 636 ps)
     - 13 (worst 151.5 ps)
   * - SRAM clock-pin slew, tt_025C_1v80
     - up to 840 ps
     - up to 160 ps
   * - Setup and hold after the tree step (flow's report)
     - +0.219, +0.050 ns
     - +0.233, +0.050 ns
   * - Setup and hold after global routing (flow's report)
     - +0.176, +0.051 ns
     - +0.209, +0.054 ns
   * - Hold buffers, tree step and global routing
     - 451 and 48
     - 549 and 7
   * - Global routing overflow
     - 60
     - 68

The flow's report after global routing reads::

   worst slack max 0.209
   tns max 0.000
   worst slack min 0.054

The writer's clock gates were not fed from their partitions' trunks. The
writers' word-bus registers now arrive at 3.0 to 4.4 ns. Fed from a tap beside
a trunk leaf, which the pins reach at 1.68 and 2.30 ns, they would arrive at
about 2.4 to 3.2 ns, up to 1.6 ns before the mean of the top's port registers
(4.0 ns here), and the port-skew window is 0.5 ns. The writers' other clump,
beside the merge, would stay on the central tree, so the writer's own paths
would cross branches with 1 to 2 ns of skew, and the word bus has several
nanoseconds of setup slack already.

Not done or unchecked
~~~~~~~~~~~~~~~~~~~~~

- Detailed routing, extraction, flat timing and ``signoff run`` were not run
  on these databases, so port skew, routed clock-pin slew and routed
  insertion are open. Port skew was not measured at all, since the check's
  list of port registers is its own.
- Timing here used only the flow's two corners (slow and fast) in ``func``
  with the added shift clock. ``ring`` mode was not timed separately.
- The flops' figures are the largest arrival at each clock pin over every
  clock. On the latest ``clk`` path the report gives 4.37 ns, against 4.83 ns
  from that sweep, and the difference was not traced.
- The partitions' ``ring_clk`` pins keep 185 ps of slew at tt_025C_1v80.
- Gate copies are new cells that the RTL does not have. Equivalence and
  structure checks were not run on them.
- The Makefile sets ``NUM_CORES`` with ``override``, so ``make quokka_eoc-cts
  NUM_CORES=3`` still runs with 4 threads. These runs called the flow's own
  targets with 3 threads and wrote the stage stamps the way ``run_stage``
  does.

Branch buffers, ring delay and port registers (runs 23 and 24)
--------------------------------------------------------------

Sign-off of run 22 failed electrical on 21 clock-gate clock pins at 1.535 ns
of slew at ss_100C_1v60. They hung on ``clknet_4_10__leaf_clk``, whose
last-level H-tree buffer stood at (4806, 537) um while its 39 loads lay between
x = 3449 and 4092 um, under the SRAM row. The net carried 0.72 pF, and the
buffer's own output slew was 0.998 ns. The builder had placed its branch points
on the SRAMs and the serializer, and legalization had pushed the buffers to the
band above the SRAM row. ``cts_post.tcl`` now moves each branch buffer (every
level but the root), from the last level up, to the centre of its loads, and
out of any macro or blockage by the shortest way. At the tree step of run 23,
26 of 28 branch buffers moved.

The shift-mode port skew of run 22 (2.49 ns against 1.5 ns) came from the ring
segment's registers, which sat on a three-level ring tree about 1.2 ns ahead of
the main tree. The hook measures both trees' registers after the tree is built
and puts delay cells (``clkdlybuf4s50_2``) ahead of the ring tree's root until
the means are within 0.35 ns. One cell took the gap from 1.164 to 0.222 ns.

The ``clk`` port registers are aligned last. The hook collects the main-tree
registers on the paths from the command inputs and scan inputs and on the paths
to the scan outputs, gives each one more than 0.3 ns before their mean a delay
cell (``clkdlybuf4s25_1``), and takes a register more than 0.3 ns late off its
leaf buffer onto the buffer's input net. A clock gate is never delayed, because
its registers would move with it. At the tree step of run 23, 7 delay cells and
one move brought 24 registers to 4.165 to 4.634 ns about a mean of 4.447 ns.

.. list-table:: Sign-off, ss_100C_1v60 unless noted
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Worst slew, clock-gate clock pins
     - 1.535 ns (21 pins over 1.5 ns)
     - within 1.5 ns (check passes)
   * - Clock-pin slew, tt_025C_1v80
     - 150.67 ps (8 pins over)
     - 147.99 ps
   * - ``clk`` port skew, func
     - 0.608 ns
     - 0.701 ns (chain-0 tail of the trigger store)
   * - ``test_clk`` port skew, shift
     - 2.489 ns (33 of 58 registers over)
     - 1.893 ns (1 of 58, ``config_request_reg``)
   * - Mean arrival at the port registers, ``clk`` / ``test_clk``
     - 4.047 / 4.728 ns
     - 4.325 / 5.029 ns

The hook's list of port registers missed the chain-0 tail
(``u_merge_unit/u_trigger_store/bits[123]_reg``), whose path to
``scan_out[0]`` the flow's query did not return, and it does not align the ring
tree's port registers against the main tree's. Both registers got their delay
cells in the clock ECO stage on the routed database instead
(``flow/quokka_eoc/clock_eco.txt``).

Insertion of top run 24
-----------------------

Flat timing puts the latest ``clk`` arrival of run 24 at 5.491 ns, the late
arrival at ``u_hit_buffer_2/read_data[27]_reg`` at ss_100C_1v60 with the 5%
derate (4.964 ns early). The flow aims at 5.2 ns, and 469 flops are later than
that. To find where the time goes, the clock path to that register was
reported in one OpenSTA session in OpenROAD, on the top's sign-off database
and ss_100C_1v60 parasitics from the release run, with the func constraints
and the serializer, SRAM and partition views of that corner::

   read_db build/signoff/quokka_eoc/layout/final.odb
   read_spef build/signoff/quokka_eoc/parasitics/ss_100C_1v60.spef
   source constraints/quokka_eoc/func.sdc
   report_checks -to [get_pins {u_hit_buffer_2/read_data[27]_reg/D}] -format full_clock_expanded -fields {fanout cap slew}

The capture clock of that setup check, with its early derate of 0.95 (excerpt)::

   Fanout   Cap    Slew   Delay    Time   Description
        5  0.047  0.230  0.248  12.892 ^ u_clock_mux_main/_6_/Y (sky130_fd_sc_hd__nand2_4)
        2  0.379  0.581  0.606  13.500 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        6  0.468  0.713  0.833  14.394 ^ clkbuf_1_1_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        2  0.341  0.524  0.782  15.256 ^ clkbuf_3_5_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
       10  0.547  0.823  0.901  16.168 ^ clkbuf_4_11__f_clk/X (sky130_fd_sc_hd__clkbuf_16)
        1  0.009  0.096  0.525  16.717 ^ u_hit_buffer_2/_2_/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        6  0.180  0.290  0.389  17.106 ^ u_hit_buffer_2/clock_gate_driver10699/X (sky130_fd_sc_hd__clkbuf_16)
        7  0.035  0.089  0.324  17.439 ^ clock_group10698/X (sky130_fd_sc_hd__clkbuf_16)

The four levels of the stock tree above the clock gate take 3.3 ns, because
each ``clkbuf_16`` drives 0.34 to 0.55 pF of long wire and sees 0.5 to 0.8 ns
of input slew. Below the gate, the gate's own driver and the group buffer that
the tree step adds for each clump take 0.71 ns between them. A head engine's
register behind the same kind of gate reads alike (four tree levels to 3.49 ns,
then 0.44, 0.29 and 0.27 ns). The ways to the aim are therefore to split the
heaviest tree nets (``clkbuf_1_1_0_clk``, ``clkbuf_4_11__f_clk``), so that each
level sees less load and slew, or to drop one of the two buffer levels below
the gates where a clump is small. Neither was tried, since either changes the
tree and every figure that rests on it after the release.

Split tree nets (top runs 25 to 27)
-----------------------------------

Run 25 (tree step of commit e9ec159) adds one step to the tree hook, after the
branch buffers are moved and before the ring delay and the port registers are
aligned. Each tree buffer of ``clk`` whose output slew in the placement
estimate is over 0.4 ns gets a second ``clkbuf_16`` at its own place, fed from
the same input net, and the loads of its net are shared between the two by
k-means on their positions.
Both buffers then drive about half the wire and pins of the old net, while the
net above gains one input pin. The run starts from the placement of the
release (the same synthesis, floorplan and placement, rebuilt at a fixed thread
count) and keeps every other step of the flow.

The hook split 18 of the 18 nets over the limit: the root, both first-level
nets, two third-level nets and 13 of the 16 fourth-level nets. The ring
delay loop then needed no delay cell (the ring tree was 0.349 ns ahead of the
main tree, against 0.35 ns allowed), and six delay cells aligned the 23 port
registers of ``clk`` to 3.443 to 3.853 ns about a mean of 3.721 ns.

The top's 4,357 flops at ss_100C_1v60 in the placement estimate after the tree
step (``4_cts.odb``, func constraints, no derate)::

   Tree step                     earliest  latest  mean   later than 4.4 ns
   release (run 24's inputs)     3.203     5.289   4.279  1,897
   run 25, heavy nets split      2.266     4.023   3.379  0

The latest top flop is now earlier than the partitions' latest (their clock
pin at 2.301 ns plus 2.341 ns inside, 4.642 ns in the same estimate), so the
partitions set the main clock's insertion.

Run 25 went through global routing (worst setup +0.233 ns, hold +0.101 ns in
the flow's estimate), detailed routing with zero markers after each antenna
round, the clock ECO of the release's list and the final stage. Its
``signoff run`` failed one check only: five clock pins on the leaf net
``clknet_leaf_19_clk`` saw 150.26 ps at tt_025C_1v80 (limit 150 ps). The leaf
buffer drove 0.136 pF over 16 pins, one of them a dummy load
(``clkload40``, a clkbuf_16 input of 7.4 fF) that the builder adds only to
balance leaves. The same run put chain 1's head register in the trigger store
(``bits[125]_reg``) 0.479 ns before the mean of the clk port registers
(limit 0.5 ns). Both were fixed on the routed database by the clock ECO
stage, whose script now also removes a listed dummy load
(``flow/quokka_eoc/clock_eco.txt``). That is run 26.

Sign-off of the release's run 24 against run 26 (top ``signoff run``, flat
timing with partition run 9, port budgets of ``doc/integration.rst`` measured
the same way on both)::

   Figure                                      run 24      run 26
   setup, worst (ss)                           +0.592 ns   +0.636 ns
   hold, worst (ff)                            +0.120 ns   +0.099 ns
   clk port skew, func (ss, limit 0.5 ns)      0.342 ns    0.479 ns
   test_clk port skew, shift (limit 1.5 ns)    1.413 ns    1.372 ns
   clock-pin slew, tt (limit 150 ps)           147.99 ps   144.95 ps
   clk mean arrival at port registers (ss)     4.325 ns    3.392 ns
   flat main-clock insertion (ss, limit 5.5)   5.491 ns    4.778 ns
   flops later than 5.2 ns, flat (ss)          469         0
   flat hold, shift (ff)                       +0.031 ns   -0.074 ns
   bunch inputs, earliest delay (budget -0.6)  -0.080 ns   -0.963 ns

The split met the insertion aim with 0.72 ns to spare under the limit, and
the latest flop is now inside partition 0. It also moved the top's registers
about 1 ns (ss) and 0.5 ns (ff) ahead of the partitions', whose trunks it
left alone. Two results follow from that offset. Flat timing fails in shift
at ff_n40C_1v95, where output hold at ``scan_out[1]`` (launched by the top's
ring segment) counts from a reference register inside a partition: -0.074 ns,
against +0.107 ns in the top's own sign-off. And the bunch counter's
registers at the top launch ``bunch_count`` and ``bunch_locked`` 0.963 ns
before the partitions' mean, outside the -0.6 ns budget that the partition's
hold repair assumed, although flat hold still passes in func and ring. The
func port skew at ss is now set by ``u_command_decoder/trigger_reg``, 0.479
ns late, which the tree step's second alignment round gave a second delay
cell.

Run 27 (commit a00c709) adds a hold delay in front of ``scan_out[1]``'s port
buffer to the ECO list, on the same routed database.
Its ``signoff run`` passes (SIGNOFF PASS, setup +0.636 ns, hold +0.099 ns,
``scan_out[1]`` output hold +0.452 ns at ff in shift), and flat timing passes
in all six sessions. The least flat hold, +0.016 ns in shift at ff, is inside
partition 0's ring segment (``shadow_register`` to ``config_word``). Run 24
gave +0.031 ns there, in partition 3's ring segment (``status_holding`` to
``status_register``). The bunch inputs' earliest delay
stays at -0.968 ns (ss) against the -0.6 ns budget, and the func port skew at
0.481 ns.

Commit f026a4b reverts the three commits, so the flow is again that of the
release, because the partition's budgets no longer hold at the top with this
tree. Bringing the insertion down in a form that keeps those budgets needs the
top's main tree delayed towards the partitions' mean after the split (as the
ring tree is delayed towards the main tree), or the partitions' trunks made
earlier, and then a new check of every budget in ``doc/integration.rst``.
Neither was tried in that session. Top runs 28 and 29 below do the first.


Aligned split tree and computed clock ECO (top runs 28 and 29)
---------------------------------------------------------------

Runs 28 and 29 keep the split of runs 25 to 27 and remove the offset that it
left between the levels. Both start from the placement of the release (the same
synthesis, floorplan and placement, whose stage hashes match) and the partition
of run 9.

Cause and choice
~~~~~~~~~~~~~~~~

After the split the top's registers came 0.72 ns before the partitions' in the
tree step's estimate at ss_100C_1v60 (the partitions' clock pins plus the middle
of the view's internal insertion, 4.104 ns). Two ways close that gap. The
partitions' trunks could be made earlier, but they already run one
``clkbuf_16`` for about every 0.9 mm of wire from the mux at 0.41 ns to the pins
at 1.53 to 2.13 ns, so only wider trunk wires or more repeaters could win time,
at most a few tenths of a nanosecond, which is less than the gap. A delay cell
ahead of the top's tree costs the top's flops its own delay, but the latest top
flop after the split (4.023 ns in run 25) lies below the partitions' latest
(pin plus the view's 2.34 ns, about 4.47 ns), so the delay adds nothing to the
flat insertion as long as the top stays under the partitions. The tree hook
therefore delays the main tree.

Tree step
~~~~~~~~~

``flow/quokka_eoc/cts_post.tcl`` now runs, after the branch buffers are moved:

1. the split of every ``clk`` tree net over 0.4 ns of slew (18 of 18 nets),
2. delay cells between the main mux and the tree, trunks aside, until the mean
   of the top's ``clk`` registers is within 0.3 ns of the partitions' (one
   ``clkdlybuf4s25_2``, 0.719 ns to 0.147 ns),
3. delay cells ahead of the ring tree until its registers' mean is within
   0.3 ns of the main tree's in shift mode, timed with a probe clock on the
   ``test_clk`` port and ``test_mode`` at 1 (one ``clkdlybuf4s50_2`` and one
   ``clkdlybuf4s25_2``, 1.469 ns to 0.055 ns). The release aligned the ring
   tree in the functional estimate, where ``test_clk``'s longer way to the main
   mux (about 0.55 ns at ss) does not show, and its ring segment's port
   registers came 1.41 ns before the mean in shift.
4. the port registers' alignment against the mean of every main-tree register,
   which is what the port budgets count from (before, against the port
   registers' own mean). The port registers are now found along enabled timing
   arcs from the command and scan inputs and back from the scan outputs. The
   earlier path search from the scan inputs did not end in 40 minutes with
   ``scan_en`` free, and it had missed the chain-0 tail. Five registers got a
   delay cell, and 18 (17 of ``bunch_number`` and ``write_data[19]``) their
   clock from above their leaf buffer, which put the 25 port registers at
   3.740 to 4.112 ns about a tree mean of 3.956 ns.

The top's ``clk`` flops in the same estimate (``4_cts.odb``, func constraints
without derate, ss_100C_1v60)::

   Tree step                 flops  earliest  latest  mean   later than 4.4 ns
   release (run 24)          4259   3.301     5.037   4.081  926
   run 28                    4259   3.094     4.376   3.768  0

The flow's own report after the tree step gives setup +0.502 ns and hold
+0.051 ns with 163 hold buffers, and after global routing +0.216 ns and
+0.202 ns. Detailed routing ended with zero markers after the antenna rounds.

Clock ECO computed from the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage no longer reads a list. ``flow/quokka_eoc/clock_eco_extract.tcl``
extracts the routed top at the three corners, ``clock_eco_measure.tcl`` times
each mode at each corner in a session of its own, and ``clock_eco.tcl`` reads
the nine reports and decides the edits (``doc/floorplan.rst``, Clock
structure). On the routed database of release run 23, whose sign-off the
release's hand list had fixed, the stage found the same two registers without
being told: ``bits[123]_reg`` 0.700 ns early for ``clk`` (sign-off 0.701 ns)
and ``config_request_reg`` 1.891 ns early for ``test_clk`` in shift (sign-off
1.893 ns). A first version of the measurement, which also counted clock-gate
pins as clock pins, made 24 edits there and routed them with zero markers and
no antenna violation.

Run 28 (commit 889a8e3) found no port register outside its window and
repaired three leaves over 135 ps at tt_025C_1v80 (139.4, 149.8 and 147.1 ps):
each lost its dummy load, and the two more than 5 ps over were split. Its
``signoff run`` failed one item besides the record: shift hold at
ff_n40C_1v95 from ``shadow_register[20]`` to ``config_word[20]`` in the top's
ring segment, -0.013 ns. That path goes from the ring tree to the main tree,
and the ring tree's new delay in shift took it from the release's margin. The
flow's repair times shift with a stand-in clock on the clock sources, which
does not see that delay. Run 29 (commit 4884a9c) adds hold repair at every
register input to the ECO stage: an input under 0.05 ns at ff_n40C_1v95 in
any mode gets the smaller hold delay that leaves it 0.05 ns more, where setup
at ss_100C_1v60 keeps 0.1 ns. On run 28's routed database it gave
``config_word[20]_reg/D`` a ``dlygate4sd1_1`` (-0.005 ns in its own
extraction), besides the same three leaves::

   clock eco: u_ring_controller/u_ring_segment/config_word[20]_reg/D hold -0.005 ns, sky130_fd_sc_hd__dlygate4sd1_1
   clock eco: leaf clkbuf_leaf_64_clk drives 8 pins up to 149.8 ps
   clock eco: clkbuf_leaf_64_clk loses 1 dummy loads
   clock eco: clkbuf_leaf_64_clk split, 6 of 11 pins to clkbuf_leaf_64_clk_split
   clock eco: 4 edits, written to .../5_route.odb

The stage's second pass on its own output (``make quokka_eoc-eco-again``)
found nothing to change on run 28 and on run 29 (``clock eco: 0 edits``). The
stage and the check were seen to fail on bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - A skew report without its ``end`` line
     - ``clock eco: .../func_ss_100C_1v60.txt has no end line``, exit 1, no database written
   * - A port register that is not in the database (``bits[923]_reg``)
     - ``clock eco: no pin u_merge_unit/u_trigger_store/bits[923]_reg/CLK``, exit 1, no database written
   * - The second-pass check on the routed database before the ECO
     - ``quokka_eoc-eco-again: the second pass changed the design`` (3 edits), exit 1

Sign-off
~~~~~~~~

``signoff run`` on run 29 (development folder, ``--out build/signoff-r29``)
passed every check but the record, whose figures are those of release 1.0 in
``runs/signoff.csv``. Flat timing on run 29 and partition run 9 passed all six
sessions. Release 1.0 is run 24, with the same partition::

   Figure                                       run 24      run 28      run 29
   setup, worst (ss)                            +0.592 ns   +0.383 ns   +0.383 ns
   hold, worst (ff)                             +0.120 ns   -0.013 ns   +0.098 ns
   clk port skew, func (ss, limit 0.5 ns)       0.342 ns    0.226 ns    0.225 ns
   clk port skew, ring (ss)                     0.342 ns    0.095 ns    0.095 ns
   test_clk port skew, shift (limit 1.5 ns)     1.413 ns    1.019 ns    1.019 ns
   clock-pin slew, tt (limit 150 ps)            147.99 ps   133.46 ps   133.46 ps
   clk mean arrival at the registers (ss)       4.325 ns    3.884 ns    3.884 ns
   flat main-clock insertion (ss, limit 5.5)    5.491 ns    -           4.895 ns
   flops later than 5.2 ns, flat (ss)           469         -           0
   top less partition flop mean, flat (ss)      +0.40 ns    -           -0.02 ns
   bunch inputs, earliest delay (budget -0.6)   -0.080 ns   -           -0.278 ns
   flat hold, shift (ff)                        +0.031 ns   -           +0.009 ns
   clock power, top, workload (tt)              9.94 mW     10.24 mW    10.24 mW

The split, the delay cells and the ECO's leaf splits cost 0.30 mW of clock
power at the top (3%), out of 129.9 mW for the whole strip. The top's worst
setup path is the same as in run 24 (head engine 0's ``front[0]`` to the
merge unit's ``marked_start_held[0][6]``), 0.21 ns shorter of slack, since the
split put the two registers on different branches of the new tree. The cause
was not traced further. The least flat hold
in shift, +0.009 ns at ff_n40C_1v95, lies inside partition 3's ring segment
(``status_holding[2]`` to ``status_register[2]``), between the partition's
``clk`` and ``ring_clk`` pins, which the top's trunks feed. It was +0.031 ns
in run 24, and the top's ECO cannot reach it.


Not done or unchecked
~~~~~~~~~~~~~~~~~~~~~

- The ECO's delays of its cells are Liberty table values at one load and slew,
  not a timing of the edited database. The second pass is what checks them.
- The hold repair covers register inputs. Macro inputs keep the flow's repair.
- The own extraction read hold at ``config_word[20]`` 8 ps more optimistic
  than sign-off's, which the 0.05 ns hold margin covers.
