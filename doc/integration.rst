Integration notes
=================

These notes tell you what the chip around Quokka-EOC must do for the strip to
work as the Specification states. The ports themselves are listed in the
Interface document.

The timing figures below come from the layouts named beside them, all of
release 1.3 or earlier. The current RTL, whose head engines hold 40 slots,
has no signed-off top layout. Its tops (run 58 at depth 2 and run 27 at depth
4, with the SRAMs at the ends of their row as in the Floorplan document) had
not finished routing when both were stopped in their antenna rounds. An earlier engine was
routed in top run 47 and depth-4 run 19, which missed setup by about 0.05 ns
inside the merge unit. None of the figures below was measured on these
layouts. The ports, pins, clocks and cycle counts are those of release 1.3.

The strip is a hard block of 6340 x 957.44 um. Its column ports lie on the top
edge under the pixel matrix, and its command, ring, scan, clock and supply pins
on the bottom edge above the pad periphery. The serializer macro sits at the
centre of the bottom edge, and its reference clock, link and analog supply pins
go straight down to the pads below the strip.

Start-up sequence
-----------------

1. Start ``ref_clk`` and ``ring_clk``. The strip's main clock is the macro's
   ``clk_out``, so ``ref_clk`` must run whenever the strip is to work, also
   during reset.
2. Hold ``rst_n`` and ``rst_ring_n`` low together for at least 400 ns. The
   configuration returns to its defaults.
3. Release both resets. ``col_ready`` stays low.
4. Program the ring (below) if the defaults do not suit you.
5. Send BCR on the command bus in the bunch in which the matrix restarts its
   tag at 0. From the next cycle the counter runs and triggers are taken,
   and three cycles later ``col_ready`` rises for every enabled column.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Afterwards
   * - ``rst_n`` alone
     - 400 ns (33 ``clk`` cycles)
     - Send BCR again. The configuration in use is kept.
   * - ``rst_ring_n`` alone
     - 4 ``ring_clk`` cycles (400 ns)
     - The shadow registers are sent to the main domain again. Leave 16
       ``ring_clk`` cycles before the first ``ring_load``, because the repeated
       transfer ignores it as any transfer does.
   * - Both together
     - 400 ns with both low at the same time
     - Program the ring if needed, with the first ``ring_load`` at least 16
       ``ring_clk`` cycles after the release, then send BCR.

Both resets are asynchronous on assertion and released through two-stage
synchronizers in each domain, at both levels, so their release needs no timing
relation to either clock. The lane registers
take a synchronous reset from ``rst_n``, so ``clk`` must run while ``rst_n`` is
low for the lanes to send idle frames.

Programming the ring
--------------------

The ring is 160 bits long: the top's segment, then partitions 0 to 3. Shift the
160 bits in with ``ring_load`` low, starting with bit 0 of partition 3 and
ending with bit 31 of the top's segment, then raise ``ring_load`` for one
``ring_clk`` cycle. Every segment takes its configuration word and loads its
status word. Shift 160 more bits to read the status words out on ``ring_out``,
first bit 0 of partition 3. Leave at least 16 ``ring_clk`` cycles between two
loads, because a load during a running transfer is ignored.

Change ``L`` and ``C`` only while no trigger is sent, and send no trigger
within ``C`` bunches after the change, because events that straddle the change
are formed with the new values.

Main clock
----------

``clk`` starts at the serializer's ``clk_out`` pin, at the middle of the
macro's top edge on met5. It passes the top's clock mux (``u_clock_mux_main``,
which selects ``test_clk`` while ``test_mode`` is high) in the pocket above the
macro and then the top's tree, which serves the top's registers and SRAMs, and
separate trunks to each partition's ``clk`` pin. ``ring_clk`` follows the same
plan from its own mux. The macro's views put ``clk_out`` 0.30 ns (ss), 0.20 ns
(tt) and 0.15 ns (ff) behind ``ref_clk``, plus 1.0, 0.8 and 0.6 kohm times its
load. In top run 24 ``clk_out`` drives one mux gate beside the macro, 0.010 pF
with its wire in the extracted ss_100C_1v60 parasitics, and the macro's view
gives 0.31 ns at that corner.

Every port budget of the strip counts from the mean ``clk`` arrival at the
top's own registers, as the sign-off tool measures it (``at_mean_arrival``).
The top's sign-off run on top run 29 (release 1.1) measured:

.. list-table:: Mean clock arrival at the top's registers, after the source edge
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` (after ``clk_out``)
     - 3.884 ns
     - 2.134 ns
     - 1.403 ns
   * - ``ring_clk``
     - 4.434 ns
     - 2.363 ns
     - 1.530 ns
   * - ``test_clk`` (shift)
     - 4.573 ns
     - 2.515 ns
     - 1.650 ns

In release 1.0 (top run 24) the ``clk`` mean was 4.321 ns at ss_100C_1v60,
so a chip that was timed against that release must move its column and command
windows 0.437 ns earlier.

The Specification limits the ``clk`` insertion to 5.5 ns at any flop. Flat
timing across both levels on top run 29 and partition run 9 finds 3.004 to
4.895 ns at ss_100C_1v60. The latest flop is a hit-buffer writer's register
(``u_hb_writer_3/write_data[8]_reg``), and the partitions' flops reach at most
4.683 ns. That leaves 0.6 ns under the limit (0.009 ns in release 1.0).

Column bus
----------

Each column's record takes two cycles and needs ``col_ready`` high in the cycle
of beat 0. The strip has no clock output, so clock the matrix's column drivers
and ``col_ready`` receivers from the chip's ``ref_clk`` tree and place them in
time against the windows below. ``col_data`` and ``col_valid`` must reach the
pins no earlier than 0.0 ns and no later than 5.6 ns after the mean ``clk``
arrival. ``col_ready`` leaves the pins no earlier than 0.0 ns after that
arrival, and the matrix gets 5.6 ns before the next one for its wire and setup.

.. list-table:: Column bus windows, ns after the ``clk_out`` edge (top sign-off run on top run 29)
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival
     - ``col_data``, ``col_valid`` change
     - ``col_ready`` changes
   * - ss_100C_1v60
     - 3.884
     - 3.884 to 9.484
     - 3.884 to 10.759
   * - tt_025C_1v80
     - 2.134
     - 2.134 to 7.734
     - 2.134 to 9.009
   * - ff_n40C_1v95
     - 1.403
     - 1.403 to 7.003
     - 1.403 to 8.278

The ``col_ready`` window ends one period (12.475 ns) after the mean arrival,
less the 5.6 ns that the matrix takes. The command inputs (``cmd_trigger``,
``cmd_valid``, ``cmd_code``) follow the same rule with 0.0 to 4.4 ns.

Serializer macro
----------------

The serializer and clock multiplier comes as views only, with no GDS. Its cell
stays empty in the strip's GDS, and you merge the macro's layout at chip level.
The views in ``views/eoc_serializer/`` are written by ``make_views.py`` in the
same folder from the macro's figures (``python3
views/eoc_serializer/make_views.py`` writes all five):

* A LEF abstract, ``CLASS BLOCK``, 400 x 250 um, with every pin on met5 and
  obstructions over the whole outline on li1 to met4.
* Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
* A behavioural model for simulation.

.. list-table:: Serializer pins in the views
   :header-rows: 1

   * - Pin
     - Place (met5)
     - Timing in the Liberty
   * - ``lane_data[31:0]``
     - left edge, 1.6 x 3.2 um, every second track from 18.7 um
     - setup 2.0 ns and hold 0.5 ns against the rise of ``clk_out``, 0.01 pF
   * - ``lane_data[63:32]``
     - right edge, same tracks
     - same as lanes 0 and 1
   * - ``clk_out``
     - top edge, 3.2 um square centred at x 198.9 um
     - from ``ref_clk``, 0.30 / 0.20 / 0.15 ns plus load, at most 0.2 pF
   * - ``ref_clk``
     - bottom edge at x 198.9 um
     - clock input, 0.01 pF
   * - ``link_p[3:0]``, ``link_n[3:0]``
     - bottom edge, either side of ``ref_clk``
     - launched on ``ref_clk``, 0.60 / 0.40 / 0.30 ns plus load
   * - ``avdd``, ``avss``
     - bottom edge, 20 x 5 um at x 40 and 340 um
     - supply pins of every signal pin (``voltage_map`` at the corner's voltage)

Inputs carry an antenna gate area of 0.5 um2 and outputs a diffusion area of
0.9 um2, both assumed for the macro's own drivers and receivers. The lanes
take every second track because global routing overflowed where they entered
the keep-out on every track. The 40 um keep-out for cells, and for routing
below met5, is drawn by the top's floorplan, not by the LEF.

The model passes ``ref_clk`` to ``clk_out`` with no delay, captures
``lane_data`` at each rising edge and sends the frame one cycle later. Lane
``k`` goes out on ``link_p[k]``, most significant bit first, each bit for 1/16
of the measured period, and ``link_n`` is its complement. It reports an error
whenever ``lane_data`` changes other than at a rising edge of ``clk_out``.

OpenSTA warns about the lane checks (``STA-1214 timing group from output
port``), because their related pin is the macro's own output. The warning does
not drop them, and every sign-off session reports them.

SRAM macros
-----------

The six SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros from the kit,
written on port 0 and read on port 1. The kit gives them one typical view
(TT_1p8V_25C). The flow and the sign-off read that view at every corner, and
the constraints derate the SRAM cells by 0.90 (early) and 1.10 (late). The
flow reads a copy of the view without its 0.04 ns pin slew limit, which no
driver of the kit meets, and the constraints hold those pins to 1.5 ns.

Since release 1.3 each SRAM clock pin is driven by a clock gate in the SRAM
wrapper (``sky130_fd_sc_hd__sdlclkp_4``, enabled in the cycles that use the
port), except the hit buffers' write ports, which write in nearly every cycle
and keep a free clock. The write port of an event queue is clocked in every
read as well. The gates sit beside the clock pins, on a leaf of the top's tree.

A read launches at the falling edge of the port clock, and a capture register
under each data pin takes the word at the next rising edge, half a cycle
later. The table gives the worst setup slack of these paths at ss_100C_1v60
with the 1.10 derate, and the SRAM delay multiplier at which the first of them
reaches zero slack, from a timing session on the routed top and the sign-off's
parasitics. The header reads that follow start at the capture registers and do
not depend on the SRAM delay.

.. list-table:: SRAM read margin at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - Release 1.2 (top run 31)
     - Release 1.3 (top run 35)
   * - Worst read capture slack at derate 1.10
     - +2.265 ns (``u_hit_buffer_3``, ``dout1[22]``)
     - +4.987 ns (``u_hit_buffer_0``)
   * - SRAM delay multiplier at zero slack
     - 6.70 (``u_hit_buffer_3/read_data[22]``)
     - 13.82 (``u_event_queue_0/read_data[13]``)
   * - Worst header read from a capture register
     - +2.896 ns
     - +2.864 ns

In release 1.2 global placement left some capture registers up to 300 um from
their pins, and the wire took 3.07 ns of the worst path. The flow now places
each one under its data pin after global placement. You repeat the session
with::

    make quokka_eoc-sram-margin

It reads ``build/signoff/quokka_eoc/layout/final.odb`` and the sign-off's
ss_100C_1v60 parasitics, one corner in the session, and writes every read path
and the search to ``build/sram_margin/report.txt``. It fails if a read path is
missing or unconstrained, or if derates of 1.10 and 20 do not bracket zero
slack.

Lane interface
--------------

The macro captures the lanes at ``clk_out`` itself, with no clock latency, and
the lane registers (``u_lane_framer/lane_register``) launch them with the full
``clk`` insertion. With that insertion ``L`` and the clock-to-output and wire
delay ``d``, setup needs ``L + d`` at most 12.475 - 0.35 - 2.0 = 10.125 ns, and
hold needs ``L + d`` at least 0.5 + 0.05 = 0.55 ns, both with the 5% on-chip
variation derates. The lanes have no other constraint in the SDC.

In ``func`` and ``ring`` the lane paths are the same, because the ring mode
holds only the column and command inputs. The slacks below come from the top's
sign-off run on top run 29 (release 1.1), and the launch insertion from flat
timing on top run 29 with partition run 9. The release record gives the
commands that read them. Release 1.0 (top run 24) had +4.409 ns of setup at
ss_100C_1v60 and +0.916 ns of hold at ff_n40C_1v95. Release 1.2 (top run 31
on partition run 10) has +4.737 ns of setup at ss_100C_1v60 (``lane_data[0]``,
launch insertion 3.276 to 4.106 ns late) and +0.810 ns of hold at
ff_n40C_1v95 (``lane_data[40]``, 1.084 to 1.356 ns early).

.. list-table:: Lane checks, ``func`` and ``ring`` (top run 29)
   :header-rows: 1

   * - Check
     - Corner
     - Launch insertion, flat
     - Slack
   * - Setup
     - ss_100C_1v60
     - 3.441 to 4.098 ns (late)
     - +4.660 ns at ``lane_data[0]``
   * - Hold
     - ss_100C_1v60
     - 3.109 to 3.704 ns (early)
     - +3.362 ns at ``lane_data[34]``
   * - Setup
     - ff_n40C_1v95
     - 1.252 to 1.489 ns (late)
     - +8.181 ns at ``lane_data[0]``
   * - Hold
     - ff_n40C_1v95
     - 1.132 to 1.346 ns (early)
     - +0.854 ns at ``lane_data[34]``

At tt_025C_1v80 the same run gives +7.146 ns of setup and +1.584 ns of hold.
Note that the lane setup margin shrinks one for one with any later ``clk``
insertion at the lane registers, and the hold margin with any earlier one.

In ``shift`` the lanes carry no timed path. The framer drives
``lane_data`` through a gate that holds it at zero while ``test_mode`` is high,
and the shift constraints hold ``test_mode`` at 1, so the top's sign-off run
finds no lane endpoint in any shift session. The ``shift`` run of the
testbench, which sign-off runs on the RTL and on the routed netlists, checks
that every frame on the link is zero from the third ``clk_out`` edge after
``test_mode`` rises until ``test_mode`` falls. ``test_mode`` switches the lanes
without regard to ``clk_out``, so the frames next to its edges have no defined
value. Apply both resets after shift mode, as the Specification states.

Partition port budgets
----------------------

Each ``colgroup`` is built against its own port budgets, counted from the mean
clock arrival at its registers. They were set once from flat timing across both
levels (``make flat-timing``) on top run 18 with the partition of the first
``make signoff`` from an empty build. Budgets that were already wider than the
flat figure were kept, and the others got about 0.3 ns of margin on the latest
and 0.1 ns on the earliest delay. Partition run 9 is built against the new
budgets (commit cfc9bd9 and later), and flat timing on top run 24 with
partition run 9 was run on the result. Every flat figure of that run lies
inside the budgets.

The flat figures are the external delays at the partitions' pins, counted the
same way as the budgets. Each is the worst of the four partitions. The
rebudget run was read at ss_100C_1v60, and the figures of runs 24 and 29 are
the worst of ss_100C_1v60 and ff_n40C_1v95 (``port_delays.tsv`` of each func
session). Run 29 (release 1.1) has the split top tree with its delay towards
the partitions, and every figure still lies inside the budgets, so the
partition was not rebudgeted again. Run 31 (release 1.2) on partition run 10
has spare cells in both levels, and its figures also lie inside the budgets.

.. list-table:: ``colgroup`` budgets against ``clk`` (ns), before (commit 55710a8) and after the rebudget
   :header-rows: 1

   * - Ports
     - Delay
     - Max before
     - Max after
     - Min before
     - Min after
     - Run 18 latest
     - Run 18 earliest
     - Run 24 latest
     - Run 24 earliest
     - Run 29 latest
     - Run 29 earliest
     - Run 31 latest
     - Run 31 earliest
   * - ``col_data``, ``col_valid``
     - input
     - 6.1
     - 6.8
     - 0.0
     - -0.5
     - 6.492
     - -0.437
     - 6.675
     - -0.213
     - 6.593
     - -0.295
     - 6.653
     - -0.316
   * - ``col_ready``
     - output
     - 6.1
     - 7.1
     - 0.0
     - 0.0
     - 6.756
     - 0.606
     - 6.733
     - 0.138
     - 6.828
     - 0.150
     - 6.818
     - 0.140
   * - ``word_data``, ``word_valid``, ``word_first``
     - output
     - 4.0
     - 6.6
     - 0.0
     - -1.0
     - 6.244
     - -0.873
     - 5.452
     - -0.759
     - 5.677
     - -0.445
     - 5.981
     - -0.379
   * - ``word_hold``
     - input
     - 3.0
     - 3.0
     - 0.0
     - -0.5
     - 1.044
     - -0.372
     - 2.058
     - 0.237
     - 1.592
     - 0.092
     - 1.702
     - 0.070
   * - ``bunch_count``, ``bunch_locked``
     - input
     - 4.0
     - 4.0
     - 0.0
     - -0.6
     - 1.804
     - -0.530
     - 1.337
     - -0.080
     - 1.024
     - -0.278
     - 0.945
     - -0.525
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - input
     - 4.0
     - 4.0
     - 0.0
     - 0.0
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``scan_out``
     - output
     - 4.0
     - 4.0
     - 0.0
     - 0.0
     -
     -
     -
     -
     -
     -
     -
     -

The column inputs are the hold case of the Design review. At the routed top
they arrive no earlier than -0.295 ns (run 29) against the -0.5 ns budget that
the partition was repaired against, and the top's sign-off run on top run 29
gives their worst hold slack as +0.544 ns at ff_n40C_1v95 (``col_data[435]``
into ``u_colgroup_0``).

The ring ports keep 45.0 ns and 0.0 ns against ``ring_clk``, and in shift and
capture mode every data and scan port has 0.0 to 15.0 ns against ``test_clk``.
Both resets count from the pin and have a 10 ns bound on their spread.

Ring and scan ports
-------------------

.. list-table:: Ring and test ports of the strip
   :header-rows: 1

   * - Port
     - Clock
     - Budget at the pins
     - Use
   * - ``ring_clk``
     -
     - 10 MHz
     - Ring clock, asynchronous to ``clk``
   * - ``ring_in``, ``ring_load``
     - ``ring_clk``
     - input 0.0 to 40 ns
     - Ring data and load
   * - ``ring_out``
     - ``ring_clk``
     - output 0.0 to 40 ns
     - Ring data out
   * - ``test_clk``
     -
     - 20 MHz
     - Scan clock, through both clock muxes in test mode
   * - ``test_mode``, ``scan_en``
     -
     - static in each mode but capture
     - Held by case analysis, 1 and 1 in shift, 0 and 0 otherwise. In capture
       ``test_mode`` is held at 1 and ``scan_en`` has input 0.0 to 10 ns
       against ``test_clk`` and a 40 ns bound
   * - ``scan_in[9:0]`` (``[13:0]`` at depth 4)
     - ``test_clk``
     - input 0.0 to 10 ns
     - Chains 0 to 9 (0 to 13)
   * - ``scan_out[9:0]`` (``[13:0]`` at depth 4)
     - ``test_clk``
     - output 0.0 to 10 ns
     - Chains 0 to 9 (0 to 13)

Chains 0 and 1 are the top's and chains ``2 + 2p`` and ``3 + 2p`` are partition
``p``'s. On the final netlists of top run 24 and partition run 9, chains 0 and
1 hold 2179 and 2178 scan flops, and every partition chain holds 2177. Chains
1, 3, 5, 7 and 9 each contain one negative-level lockup latch where they pass
from one clock domain to the other, which adds no shift cycle. At depth 4 the
partition ``p`` has chains ``2 + 3p`` to ``4 + 3p`` (Interface, Values by
depth). On the final netlists of depth-4 top run 3 and partition run 2 they
hold 2,250 to 2,252 scan flops and the top's two 2,179 and 2,178, and the
last chain of each partition holds its lockup latch. Shift at 20 MHz
with ``test_mode`` and ``scan_en`` high. In test mode the reset synchronizers
pass ``rst_n`` and ``rst_ring_n`` straight through and the clock muxes select
``test_clk``.

The top's sign-off run on top run 29 meets shift timing at every corner. The
output hold at ``scan_out[1]`` is +0.391 ns at ff_n40C_1v95 (+0.120 ns in top
run 24), against the 0.0 ns minimum output delay of the shift constraints, and
the least shift hold of the top is +0.098 ns at the first stage of the status
request synchronizer in its ring segment.

Supplies
--------

``VPWR`` and ``VGND`` enter on the bottom edge as met4 pins 1.6 um wide under
the top's straps, every 27.2 um. ``avdd`` and ``avss`` are the serializer's
separate 1.8 V analog supply. They run as met5 straps from the macro's pins
straight down to pins of their own on the bottom edge, 20 um wide and 5 um
deep, at x 3010.22 to 3030.22 um (``avdd``) and x 3310.22 to 3330.22 um
(``avss``). They never join ``VPWR`` and ``VGND``, so connect them to their own
pads.

Hand-off files
--------------

``make handoff`` collects the views of both levels in ``build/handoff/`` from
the data that the last ``make signoff`` left, and writes the top's views on the
way. It fails when any file is missing, when a file differs from the one that a
sign-off run read, or when the top's copy of the partition LEF was not made
from the partition's abstract. ``MANIFEST.txt`` names the commit, the sign-off
runs with their verdicts and dates, and each file with its source, date and
hash.

.. list-table:: ``build/handoff``
   :header-rows: 1

   * - Folder
     - Contents
   * - ``colgroup/``, ``quokka_eoc/``
     - GDS, abstract LEF, final netlist, Liberty and SPEF at ss_100C_1v60,
       ff_n40C_1v95 and tt_025C_1v80, and the SDC of each mode under
       ``constraints/LEVEL/``
   * - ``eoc_serializer/``
     - The serializer's LEF, Liberty and model
   * - ``flat/``
     - The flat timing reports of both levels, in full

Note the following when you read them:

* The partition's views are the ones that the top was built and signed off on.
  The top's flow reads its own copy of the partition LEF with an antenna gate
  area of 0.06 um2 added to every input, because the abstract states none.
* Each Liberty is written in a session with one corner loaded, with clocks
  propagated and their source latency set to zero.
* The top's Liberty carries timing arcs only for ``ring_clk`` and ``ref_clk``.
  ``clk`` starts inside the top at ``clk_out``, so the column, command and
  lane interfaces are not in the model. Time them from the netlist, SPEF and
  SDC of the top.
* The func and ring SDC files source ``constraints/LEVEL/main.sdc`` by that
  relative path, so read them from the level's folder. Every mode SDC also
  sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``.
* The top's SDC sets ``sky130_fd_sc_hd__buf_4`` as the driver of every input,
  also in the session that writes the top's Liberty.
