Depth-4 top, first pass
=======================

The depth-4 top ``quokka_eoc_d4`` is the released top at ``QUEUE_DEPTH`` 4,
with four ``colgroup_d4`` partitions, built with ``make quokka_eoc-final
DEPTH=4`` from the flow of the depth-2 release. Three runs were made. Run 1
reached GDS on partition run 1 and failed the electrical check. Run 2, a fresh
build on partition run 2, stopped in its antenna stage on a router error. Run 3
is run 1's routed database with its clock ECO and final stage run again on
partition run 2's views, and it is the one signed off below
(``runs/colgroup_d4/first_pass.rst`` has the partition runs).

.. image:: routed_run3.png
   :alt: Routed depth-4 top run 3, 6340 x 1066.24 um

Outline
-------

The outline generator on the depth-4 synthesis gives 390 core rows, which the
flow now holds (Floorplan document, Depth-4 outline)::

   outline: 23605 cells, 193146 um2, scan growth 27376 um2, macros 1807231 um2
   outline: die 6340.0 x 1066.24 um, top utilization 0.45
   outline: partitions at y 639.2, SRAMs at y 115.56 to 532.1, bands 112.84 and 107.1 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 2 (release 1.3)
     - Depth 4
   * - Core rows
     - 346
     - 390
   * - Die (um)
     - 6340 x 946.56
     - 6340 x 1066.24
   * - Die area (um2)
     - 6,001,190
     - 6,759,962
   * - Partitions (um)
     - 1565.38 x 233.92 at y 639.2
     - 1565.38 x 353.6 at y 639.2
   * - Top starting utilization (floorplan check)
     - 0.451
     - 0.450
   * - Channels
     - 19.32 to 19.78 um
     - 19.32 to 19.78 um
   * - Scan chains at the top ports
     - 10
     - 14 (2,178 to 2,252 flops, spread 3.4%)
   * - Spare clusters
     - 51, 612 cells, farthest register 137.4 um
     - 51, 612 cells (2.27%), farthest register 135.5 um

``make quokka_eoc-checks DEPTH=4`` passed on run 1's placement: the SRAMs,
serializer, keep-out, pins, both top chains, spares and the 45% start.

Run 1: overloaded merge nets
----------------------------

Run 1 took 74 min to GDS beside two other flows. Global routing had no
overflow, and detailed routing went from 19,239 markers to none. The antenna
stage split two nets, and the clock ECO made 41 edits. The physical sign-off
(``--only`` without the function checks, which the testbench change was
still under) failed the electrical check in every mode::

   fail slew/func/ss_100C_1v60: 21 pins over; worst ANTENNA_436/DIODE 1.569 ns (at most 1.5), u_merge_unit/_3062_/A2 1.569 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_merge_unit/place7995/X 360.2 fF (at most 353.4), u_merge_unit/place8062/X 199.9 fF (at most 198.7)

Both nets are in the merge unit: a placement buffer (``buf_4`` and ``buf_2``)
drives one gate 550 and 590 um away, and the routing stage's antenna rounds
hung 6 and 11 diodes on them after the last slew repair. The depth-2 top
passes this check; in the taller core the top's logic is placed differently,
and the two nets were not traced back through placement. DRC and LVS could not be judged, because the partition's sign-off
report did not exist yet.

The clock ECO's measurement now lists every signal net that its own
extraction finds over the slew or capacitance limit, and the ECO splits each
with a ``buf_4`` halfway to its farthest load, as the antenna stage does. On
release 1.3's routed top the measurement finds no such net in func and shift
at the three corners, so the depth-2 ECO is unchanged. The split point comes
from a procedure that the antenna stage now shares (``span_middle`` in
``flow/common/eco_steps.tcl``); on release 1.3's routed partition the antenna
stage still splits ``net1368`` at (777.4, 73.7) um, 743 um from its driver.

Run 2: router error in the antenna stage
----------------------------------------

Run 2 was the same flow on partition run 2. It routed to zero markers, and its
antenna stage split one net (``net9218``, 632 um from driver to farthest load).
The incremental detailed route then stopped::

   [ERROR DRT-1231] Pin u_command_decoder/bunch_number\[16\]_reg/RESET_B does not have access point

The flop is 250 um from the new buffer and on another net. The same error came
with the split net's diodes removed, and with every diode kept a site clear of
its neighbours (3,948 moved), so neither the buffer nor a diode beside the flop
is the cause. The main route and the five antenna rounds routed the same pin,
so the error is in the incremental pin access, as in the router's known issue
on incremental routing. No fix was found in this session, and ``make
quokka_eoc-final DEPTH=4`` from an empty build stops here today.

Run 3: run 1 on partition run 2
-------------------------------

Partition runs 1 and 2 have the same pins, and their LEF differs only in the
left edge of the obstruction rectangles (1.445 against 1.45 um), so run 1's
routing stands against partition run 2's abstract. Run 3 ran run 1's clock ECO
and final stage again with partition run 2's views and GDS::

   make quokka_eoc-final DEPTH=4 -o quokka_eoc-antenna
   clock eco: u_merge_unit/net7994 split at (3195.9, 210.7) um, 551 um from its driver to its farthest load
   clock eco: u_merge_unit/net8061 split at (3375.3, 296.3) um, 590 um from its driver to its farthest load
   clock eco: 43 edits, written to .../5_route.odb

``-o quokka_eoc-antenna`` keeps the stages up to the antenna stage, whose
inputs now include partition run 2's views, from running again. Run 3 is
therefore not what the make file rebuilds from an empty build, which stops in
run 2's antenna stage.

Sign-off of run 3
-----------------

``signoff run signoff/quokka_eoc_d4.toml`` on run 3, every check, after the
partition's recorded sign-off (SIGNOFF PASS), ended::

   FAIL  macros       14 of 15 items passed, 1209 s
           fail lef/colgroup: 7 differences from the LEF that the layout was made with: the obstructions on nwell, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for quokka_eoc_d4: run once with --record, and commit it
   SIGNOFF FAIL quokka_eoc_d4 (not signed off): 29 passed; failed: macros, record

The ``lef/colgroup`` item is the 5 nm obstruction edge above: the database
keeps the abstract it was routed on. Both misses now stand in
``signoff/pending``, with the rebuild that stops in run 2's antenna stage. A
second full run of the same command on the same database, after the rows were
written, ended::

   OPEN  macros       14 of 15 items passed, 1692 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN quokka_eoc_d4 (not signed off): 29 passed; open: macros, record; not applicable: frozen, rebuilt, faults

Every other check passed,
among them ``levels`` (the partition's report says PASS), DRC, LVS, antennas,
routing, IR and the timing of all three modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
     - Depth 2 (release 1.3)
   * - Setup, func and ring, ss (ns)
     - +0.403
     - +0.396 (head engine 0 to ``marked_start_held``)
     - +0.174
   * - Setup, shift, ss (ns)
     - +3.211
     - +3.215
     - +3.898
   * - Hold, every mode, ff (ns)
     - +0.058
     - +0.056
     - +0.112 (shift), +0.156 (func)
   * - Clock-pin slew, tt (ps)
     - 130.4
     - 130.4
     - 135.0
   * - Port skew, test_clk in shift (ns)
     - 0.354
     - 0.357
     - 0.383
   * - Slew and load, ss
     - 21 pins and 2 drivers over
     - met
     - met
   * - Global-route overflow
     - 0
     - 0 (run 1's routes)
     - 0
   * - Detailed-route markers, DRC, LVS, antennas
     - 0, not judged, not judged, clean
     - 0, clean, clean, clean
     - clean
   * - Cell area (um2)
     - 330,738
     - 330,753
     - 330,488
   * - IR drop, VPWR at the top
     - not run
     - 0.745%
     - 0.749%
   * - Power, workload, tt (mW)
     - not run
     - 118.27
     - 113.47
   * - Mutants, all and control
     - not run
     - 96.7% and 100%
     - 96.7% and 100%
   * - Coverage, lines and branches
     - not run
     - 100% and 98.3%
     - 100% and 98.3%

The top has 22,497 cells of its own, buffers and ties aside (22,506 at depth
2), and the testbench measures 4.0 cycles a record and 11 cycles to the hit
buffer, as at depth 2. The strip's power at the workload rises by 4.8 mW, of
which the four partitions give 4.2 mW (10.55 against 9.50 mW each); it was not
broken down further.

Own checks
----------

On run 3's final netlist and partition run 2's:

* ``checks/scan_shift.py quokka_eoc ... --depth 4``: all 14 chains traced and
  shifted, 200 bits compared on each, none wrong or unknown, chains of 2,178 to
  2,252 flops (3.4%). The partition alone: 3 chains, pass.
* ``checks/four_state.sh --top ... --colgroup ... --depth 4``: FOUR STATE PASS,
  with the serializer model's 136 notes of a lane change 1 ns after
  ``clk_out`` (the cell models' unit delay), as at depth 2.
* ``checks/four_state.sh --depth 4`` on the RTL: pass.
* ``checks/arbiter_equivalence.sh rtl/column_arbiter.sv 4``: pass.

Flat timing
-----------

``make flat-timing DEPTH=4`` on the two sign-off runs' netlists and parasitics
(partition run 2, top run 3) passed in all six sessions::

   mode   corner        setup ns  hold ns  clock     latency min  latency max  skew   verdict
   func   ss_100C_1v60  0.378     0.316    clk       3.313        5.466        1.801  PASS
   func   ff_n40C_1v95  4.084     0.056    clk       1.189        1.943        0.627  PASS
   shift  ss_100C_1v60  3.036     0.328    test_clk  3.924        6.455        2.112  PASS
   shift  ff_n40C_1v95  7.567     0.056    test_clk  1.414        2.307        0.741  PASS
   func ss_100C_1v60: 5.466 ns at u_lane_framer/block_sequence[7]_reg/CLK; top 5.466, partitions 4.838

The ring mode gives the func figures. The main-clock insertion, 5.466 ns at a
lane-framer register, is within the 5.5 ns limit but over the project's
5.2 ns aim, against 5.012 ns at depth 2. The partitions' own flops reach 4.838
ns (4.751 ns at depth 2). The top's tree was not changed for the taller die.
Its latest flop moved 0.45 ns later, through a buf_4 that the antenna stage
put into a clock net and a dummy load 890 um from its driver, both traced in
``rebuild.rst`` (Insertion).

Across the boundaries, the column inputs' earliest arrival is -0.289 ns
(budget -0.5 ns), the bunch inputs' -0.444 ns (-0.6 ns), and the word
outputs' latest 5.252 ns (6.6 ns). ``make ir-total DEPTH=4`` adds the
levels' drops: VPWR 0.753% of the 3% limit, IR TOTAL PASS.

Later runs on run 3
-------------------

Once the targets took ``DEPTH=4``, they were run on partition run 2 and top
run 3. The power figures are in ``runs/power.rst`` (Depth 4). The metal-only
ECO rehearsal passed its seven checks and the unmappable change failed as
expected, which partition run 3 repeated. The SRAM read margin at the 1.10
derate and the multiplier at zero slack::

   sram margin: derate 1.10, worst read slack 1.9036 ns
   sram margin: zero slack at derate 5.61, u_hit_buffer_3/u_sram/u_macro/dout1[26] to u_hit_buffer_3/read_data[26]_reg/D

Depth 2 gives +4.987 ns and 13.82. The other five SRAMs keep 5.1 to 5.7 ns at
depth 4. The two worst bits of ``u_hit_buffer_3`` (``dout1[26]`` at 1.904 ns
and ``dout1[23]`` at 2.152 ns) pass through repair buffers (``wire10591`` and
``wire10592``, clkbuf_2) with 86 to 92 um of output wire, where their
neighbours run about 10 um straight to the capture register.

``make handoff DEPTH=4`` wrote the top's three views and then failed, as it
must on this run: the top was routed on partition run 1's abstract, and the
testbench had changed since both sign-off runs read it::

   FAIL  build/quokka_eoc_d4/macros/colgroup.lef was not made from build/colgroup_d4/views/colgroup.lef: the top was built on another abstract
   HANDOFF FAIL: 3 failed

``make signoff DEPTH=4`` was not run in this pass.

The clock ECO's second pass on run 3 (``make quokka_eoc-eco-again DEPTH=4 -o
quokka_eoc-antenna``) made 0 edits, so the two net splits left no net over a
limit and no register outside its window.
