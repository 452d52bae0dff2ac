Power
=====

The sign-off's power check runs the testbench's ``workload`` test on each
level's final netlist, annotates every pin with its activity and takes the
power at tt_025C_1v80 from Liberty and the extracted parasitics. The top counts
each partition with the figure of the partition's own run and adds 6.0 mW of
static power to each SRAM, on top of what the SRAM view states. This record
breaks those figures down by group, by unit and by cause, first for release
1.2 (partition run 10, top run 31) and then for release 1.3.

You can repeat the breakdown on any signed-off build with ``make
power-breakdown``. It reads each level's ``power/instances.tsv``,
``activity/activity.tcl``, ``parasitics/tt_025C_1v80.spef`` and routed
database from the sign-off folders, and writes
``build/power/breakdown/LEVEL/breakdown.txt``. Its group totals equal the
sign-off's ``clock_``, ``sequential_`` and ``combinational_power_mw`` figures
to the last digit at both levels, because the clock network is traced from
the clock ports and the serializer's clock output through every gate ahead of
a register, as the sign-off's own grouping does. Top-level buffers are traced
back through buffer chains to the unit, port or macro output that drives them.
Glitches are not counted, as in the sign-off.

Breakdown of release 1.2
------------------------

Of the strip's 130.3 mW, the SRAMs take 62.7 mW: the 36.0 mW that the limits
add, and 26.7 mW that their view charges for clock edges. The view gives each
clock pin 13.8 pJ a rising and a falling edge, whether the port is selected or
not, so each of the twelve SRAM clock pins took 2.21 mW while the ports were
selected in 19% to 95% of the cycles.

.. list-table:: Strip power at the workload, release 1.2
   :header-rows: 1

   * - Part
     - mW
   * - Four partitions, 9.495 mW each (partition run 10)
     - 37.98
   * - SRAM static power added by the limits, 6 x 6.0 mW
     - 36.00
   * - SRAM clock edges by the SRAM view, 6 x 4.45 mW
     - 26.72
   * - Top's own cells: clock network 10.43, sequential 8.20, combinational 10.92
     - 29.55
   * - Serializer view
     - 0.07
   * - Total (top run 31, ``power_mw``)
     - 130.32

.. list-table:: Groups, release 1.2 (mW)
   :header-rows: 1

   * - Level and group
     - Cells
     - Internal
     - Switching
     - Total
   * - Partition, clock network
     - 863
     - 1.390
     - 1.354
     - 2.745
   * - Partition, sequential
     - 4,355
     - 2.131
     - 0.186
     - 2.318
   * - Partition, combinational
     - 13,862
     - 2.063
     - 2.370
     - 4.433
   * - Top, clock network
     - 995
     - 4.587
     - 5.844
     - 10.431
   * - Top, sequential
     - 4,358
     - 7.425
     - 0.773
     - 8.198
   * - Top, combinational
     - 25,712
     - 3.983
     - 6.938
     - 10.920
   * - Top, SRAMs (view only)
     - 6
     - 26.56
     - 0.05
     - 26.72

Leakage is below 0.2 uW a level at tt_025C_1v80, apart from the SRAM view's
0.1 mW. Cell counts leave out tap, decap, fill and diode cells and the spare
clusters, which draw nothing at the workload.

The top's own cells draw 0.95 uW each against the partition's 0.50. The top's
clock network alone is 35% of its cells' power: its tree spans the 6.3 mm die
and reaches the partitions' clock pins through trunks of 1.3 mm, and its
heaviest nets carry 0.19 to 0.28 pF each.

.. list-table:: Partition by unit, release 1.2
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - uW a cell
   * - Clock network
     - 863
     - 2.745
     - 3.18
   * - Column bus, port and hold delay cells
     - 1,624
     - 2.726
     - 1.68
   * - Column arbiter
     - 4,601
     - 1.093
     - 0.24
   * - Column queues (12)
     - 6,512
     - 0.841
     - 0.13
   * - Word sender
     - 518
     - 0.681
     - 1.32
   * - Tree encoder
     - 1,881
     - 0.612
     - 0.33
   * - Column receivers (12)
     - 1,431
     - 0.417
     - 0.29
   * - Record packer
     - 962
     - 0.211
     - 0.22
   * - Ring segment
     - 313
     - 0.048
     - 0.15
   * - Other ports, resets and top-level registers
     - 248
     - 0.122
     - 0.49

.. list-table:: Top by unit, release 1.2
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - uW a cell
   * - Clock network
     - 995
     - 10.431
     - 10.48
   * - Head engines (4)
     - 15,798
     - 3.935
     - 0.25
   * - Column bus port buffers
     - 2,304
     - 3.887
     - 1.69
   * - Trigger store
     - 2,962
     - 2.317
     - 0.78
   * - Merge unit, other
     - 3,223
     - 2.103
     - 0.65
   * - Hit-buffer writers (4)
     - 1,678
     - 2.078
     - 1.24
   * - Hit buffers (4), logic around the SRAMs
     - 747
     - 1.642
     - 2.20
   * - SRAM read bus buffers
     - 558
     - 1.101
     - 1.97
   * - Lane framer
     - 1,029
     - 0.869
     - 0.84
   * - Event queues (2), logic around the SRAMs
     - 371
     - 0.547
     - 1.48
   * - Command decoder
     - 324
     - 0.393
     - 1.21
   * - Ring controller
     - 551
     - 0.137
     - 0.25
   * - Word bus repeaters from the partitions
     - 113
     - 0.066
     - 0.59
   * - Other ports, reset synchronizers and top-level logic
     - 195
     - 0.043
     - 0.22

Activity behind the largest items
---------------------------------

The workload drives a new value onto every column bus bit in every cycle,
0.500 toggles a cycle, while ``col_valid`` is high in 3% of the cycles, so at
most 6% of the cycles carry a beat that a receiver takes. Each of the 2,304
bits passes a delay cell at the top's port (``clkdlybuf4s15_1``, which hold
repair chose) and, inside the partition, a second one and on average 1.6
``dlygate4sd3_1`` cells before the receiver's beat registers, which are
clock-gated and ignore it. These chains take 3.89 mW at the top and 2.73 mW in
each partition, 14.8 mW of the strip, nearly all for data that nobody reads.
The word buses from the partitions carry a word in 95% of the cycles, so they
toggle for data that is used.

.. list-table:: SRAM port selects at the workload, release 1.2
   :header-rows: 1

   * - SRAMs
     - Write port selected
     - Read port selected
   * - Hit buffers (4)
     - 95.3% of cycles
     - 31.1%
   * - Event queues (2)
     - 18.7%
     - 18.7%

.. list-table:: Registers on a free-running clock that seldom change, release 1.2
   :header-rows: 1

   * - Unit
     - Registers
     - Free-running
     - Changing in under 5% of cycles
     - mW of those
   * - Top, trigger store
     - 513
     - 513
     - 512 (0.03% of cycles)
     - 1.939
   * - Top, head engines
     - 2,488
     - 512
     - 440
     - 1.591
   * - Top, merge unit other
     - 456
     - 258
     - 168
     - 0.565
   * - Top, lane framer
     - 176
     - 141
     - 62
     - 0.236
   * - Partition, column arbiter
     - 234
     - 219
     - 216
     - 0.802

Behind a clock gate are 60.3% of the top's registers (2,626 of 4,358) and
92.2% of the partition's (4,014 of 4,355). The trigger store holds one bit for
each of the 512 bunches and sets or clears one bit at a time, so synthesis saw
one enable for each register and gave none of them a gate. The head engines'
slot flags and window pointers, the merge unit's pipeline stages and the
arbiter's per-column keys are reloaded in every cycle and change in 0.7% to 5%
of them. The busiest gates, those of the hit-buffer writers and the lane
framer, are enabled in 95% to 100% of the cycles, because those units take a
word in almost every cycle of the workload.

The nets with the most switching power are all clock nets: at the top the
branch and trunk nets of 0.5 to 1.9 mm (0.05 to 0.09 mW each at 2 toggles a
cycle and 0.10 to 0.28 pF), in the partition its trunks and the free-running
clock's first levels (0.02 to 0.04 mW each).

Breakdown of release 1.3
------------------------

``make power-breakdown`` on partition run 10 and top run 35, the runs of
release 1.3's record, on 2026-12-26. The partition is release 1.2's run 10,
and its breakdown is the same line for line. At the top, the group totals
equal the sign-off's figures of top run 35 to the last digit, as for release
1.2.

.. list-table:: Top by group, release 1.2 (top run 31) and release 1.3 (top run 35), tt_025C_1v80 (mW)
   :header-rows: 1

   * - Group
     - Release 1.2: internal, switching, total
     - Release 1.3: internal, switching, total
   * - Clock network
     - 4.587, 5.844, 10.431
     - 3.779, 4.865, 8.644
   * - Sequential
     - 7.425, 0.773, 8.198
     - 5.554, 0.861, 6.415
   * - Combinational
     - 3.983, 6.938, 10.920
     - 3.595, 6.536, 10.131
   * - SRAMs (view only)
     - 26.56, 0.05, 26.72
     - 14.10, 0.09, 14.23
   * - Serializer (view only)
     - 0.07
     - 0.07
   * - Strip total (``power_mw``), with four partitions and the SRAMs' static 36 mW
     - 130.32
     - 113.47

Each hit buffer's SRAM takes 2.91 to 2.94 mW in release 1.3 (4.45 mW in
release 1.2), with its write port free and its read port gated, and each event
queue's 1.26 mW, with both ports gated.

.. list-table:: Top by unit, release 1.2 (top run 31) and release 1.3 (top run 35)
   :header-rows: 1

   * - Unit
     - Cells, 1.2
     - mW, 1.2
     - Cells, 1.3
     - mW, 1.3
     - uW a cell, 1.3
   * - Clock network
     - 995
     - 10.431
     - 920
     - 8.644
     - 9.40
   * - Column bus port buffers (``col_data``)
     - 2,304
     - 3.887
     - 2,304
     - 3.895
     - 1.69
   * - Head engines (4)
     - 15,798
     - 3.935
     - 15,576
     - 3.823
     - 0.25
   * - Hit-buffer writers (4)
     - 1,678
     - 2.078
     - 1,706
     - 2.271
     - 1.33
   * - Merge unit, other
     - 3,223
     - 2.103
     - 3,222
     - 2.186
     - 0.68
   * - Hit buffers (4), logic around the SRAMs
     - 747
     - 1.642
     - 745
     - 1.646
     - 2.21
   * - SRAM read bus buffers
     - 558
     - 1.101
     - 0
     - 0
     -
   * - Lane framer
     - 1,029
     - 0.869
     - 1,019
     - 0.847
     - 0.83
   * - Event queues (2), logic around the SRAMs
     - 371
     - 0.547
     - 351
     - 0.564
     - 1.61
   * - Trigger store
     - 2,962
     - 2.317
     - 3,716
     - 0.492
     - 0.13
   * - Command decoder
     - 324
     - 0.393
     - 330
     - 0.400
     - 1.21
   * - Word bus repeaters from the partitions
     - 113
     - 0.066
     - 149
     - 0.230
     - 1.55
   * - Ring controller
     - 551
     - 0.137
     - 546
     - 0.138
     - 0.25
   * - Other ports, reset synchronizers and top-level logic
     - 195
     - 0.043
     - 202
     - 0.055
     - 0.27

The SRAM read bus buffers are gone in release 1.3, since the capture registers
now sit under the SRAMs' data pins. The trigger store has 754 more cells (its
word gates and their enables) and draws 1.83 mW less. The hit-buffer writers
draw 0.19 mW more and the word bus repeaters from the partitions 0.16 mW more
(36 more cells). Both rises sit in top-level buffers that the breakdown
traces to those units: on the writers' address and data nets to the SRAMs
0.18 mW in run 31 against 0.33 mW in run 35 (buf_12 drivers on write-address
bits among them), and on the word buses 0.07 against 0.23 mW, where run 35's
repair during placement put buffers (named ``place*``) of about 0.01 mW each
in front of the writers' data registers in place of run 31's wire buffers of
about 0.003 mW. Why placement chose them was not traced further. The ranked
causes and the attempts follow below.

Idle power
----------

The strip spends every beam gap idle, with its clocks running and no hits or
triggers. ``make colgroup-power-idle`` and ``make quokka_eoc-power-idle`` (see
``tests/power/README.rst``) simulate the final netlists in Icarus with the
PDK's cell models, fill every register through the scan chains, apply both
resets and one BCR, and dump 2,400 cycles with every input held after 400
cycles of settling. OpenSTA then reads the dump, with the sign-off's
parasitics, at tt_025C_1v80. Every pin was annotated at both levels. The top
counts each partition with its own idle figure and each SRAM with its 6.0 mW,
as the sign-off does at the workload.

.. list-table:: Idle power, release 1.2 (mW)
   :header-rows: 1

   * - Part
     - Idle
     - Workload
   * - Partition: clock network, sequential, combinational
     - 1.950, 1.167, 0.113
     - 2.745, 2.318, 4.433
   * - Partition total
     - 3.230
     - 9.495
   * - Top's own cells: clock network, sequential, combinational
     - 9.027, 5.749, 1.663
     - 10.431, 8.198, 10.920
   * - SRAM clock edges by the SRAM view
     - 26.67
     - 26.72
   * - SRAM static power added by the limits
     - 36.00
     - 36.00
   * - Four partitions
     - 12.92
     - 37.98
   * - Strip total
     - 92.09
     - 130.32

Idle, the SRAM clocks are 68% of the strip, because the view charges their
edges whether or not a port is selected. The top's clock network and its
free-running registers make up most of the rest.

On release 1.3 (top run 35) the partition's idle figure is 3.230 mW as before,
since the partition is unchanged. The top's idle target first failed its check
for unknowns: 140 changes to or from X on nets of the lane framer during the
ten sync frames of the stretch, where release 1.2 had none. The cause, traced
with a probe in the simulation: the scan fill clocks the SRAMs while the
registers that drive them are still X or random, so it writes X into some
words and reads unwritten ones, and the SRAM model leaves X on its outputs.
The event queue's ``read_pending`` register came out of the fill at 1, so
``u_event_queue_1/read_data`` loaded the macro's X at the first functional
edge and, behind its closed clock gate, held it through the stretch. The lane
framer mixes those bits in when it changes the frame kind. In release 1.2 the
same register came out of the fill at another value, since the chains'
order differs. The top's copy of the SRAM model now gives each word a random
power-up value and gives every word and output still X a random value when the
testbench leaves test mode (``tests/power/sram_power_up.svh``), as on silicon,
where SRAM words and registers hold definite data.

.. list-table:: Idle power, top, with the power-up contents (mW)
   :header-rows: 1

   * - Part
     - Release 1.2 (top run 31)
     - Release 1.3 (top run 35)
   * - Top's own cells: clock network, sequential, combinational
     - 9.027, 5.749, 1.663
     - 7.226, 3.871, 1.679
   * - SRAM clock edges by the SRAM view
     - 26.672
     - 8.961
   * - SRAM static power added by the limits
     - 36.000
     - 36.000
   * - Serializer view
     - 0.061
     - 0.062
   * - Four partitions
     - 12.921
     - 12.921
   * - Strip total
     - 92.092
     - 70.721
   * - Signals X throughout the stretch / moves to or from X
     - 1,704 / 0
     - 132 / 0

Both columns come from ``make quokka_eoc-power-idle`` with the current
testbench and model copy, run on 2026-12-26: release 1.3 in the development
folder on top run 35, release 1.2 in a scratch copy pointed at the clean
rebuild of release 1.2 (``POWER_IDLE_QUOKKA_FINAL``,
``POWER_IDLE_COLGROUP_FINAL`` and ``POWER_IDLE_SIGNOFF`` on make's command
line). Release 1.2's total is the same as in its first run without the
power-up contents (92.092 mW), and so is release 1.3's against the hand-run
step on the failed dump (70.721 mW): the registers that held X hold still
either way. The signals still X are, in release 1.3, the hit buffers'
unused port-0 outputs, which the model sets to X at every write clock and
which drive nothing; in release 1.2 also every read port's output and what it
feeds, because the ports were clocked in every cycle and the model sets an
output to X at every clock edge without a read.

Idle, release 1.3 saves 21.4 mW against release 1.2, 17.7 of it in the SRAM
view, whose ports are now clocked only with an access. Of the 8.96 mW left
there, 8.86 mW is internal power of clock edges, which the per-instance
figures of the hand-run step on the failed dump put on the hit buffers' free
write ports; 0.11 mW is leakage.

Depth 4
-------

``make power-breakdown DEPTH=4``, ``make colgroup-power-idle DEPTH=4`` and
``make quokka_eoc-power-idle DEPTH=4`` ran on partition run 2 and top run 3,
the runs of the depth-4 first pass. Partition run 3, which make rebuilds from
an empty build, is byte-identical to run 2, and its own idle run gave the same
4.364 mW. The top's figures are those of run 3, which keeps run 1's routed
database (``runs/quokka_eoc_d4/first_pass.rst``). No top that make rebuilds
has signed off yet, so they stand for that run only.

.. list-table:: Workload power by level and group, depth 2 (release 1.3) and depth 4, tt_025C_1v80 (mW)
   :header-rows: 1

   * - Part
     - Depth 2
     - Depth 4
     - Change
   * - Partition: clock network
     - 2.745
     - 3.455
     - +0.710
   * - Partition: sequential
     - 2.318
     - 2.666
     - +0.348
   * - Partition: combinational
     - 4.433
     - 4.425
     - -0.008
   * - Partition total
     - 9.495
     - 10.546
     - +1.051
   * - Four partitions
     - 37.98
     - 42.18
     - +4.20
   * - Top: clock network, sequential, combinational
     - 8.644, 6.415, 10.131
     - 8.908, 6.674, 9.945
     - +0.264, +0.259, -0.186
   * - SRAMs and serializer, instance table
     - 14.295
     - 14.557
     - +0.262
   * - Strip
     - 113.47
     - 118.27
     - +4.80

The partitions carry 4.20 mW of the 4.80 mW rise. In each partition the clock
network takes 0.710 mW of its 1.051 mW: 447 more clock cells (1,314 against
867) drive 2,400 more registers, 2,328 of them in the two added queue slots of
each column. The arbiter, which ranks 60 candidates in place of 36, takes
0.332 mW more (1.425 against 1.093), most of it in its 72 added column-key
registers, which load in every cycle as at depth 2. The queues themselves take
0.106 mW more (0.947 against 0.841), because their slot registers are gated:
the 4,668 queue registers take 0.018 clock edges a cycle against 0.025 at
depth 2. ``make colgroup-queue-gating DEPTH=4`` shows that every slot register
(1,152 a slot) sits behind one of 12 gates of its own slot, none shared, so an
unwritten slot takes no clock edge. The word sender draws 0.101 mW less.
Registers behind a clock gate rise from 92.2% to 93.5% of the partition's.

At the top, run 3's clock network has 17 more cells and 0.264 mW more, part of
it the buf_4 that run 1's antenna stage put into ``clknet_3_4_0_clk``. The
SRAMs' instance-table power rises by 0.262 mW and the top's registers' by
0.259 mW, which were not traced further. In the partitions, which carry the
rise, no part was found that the added registers do not explain.

.. list-table:: Idle power (clocks running, no hits or triggers), tt_025C_1v80 (mW)
   :header-rows: 1

   * - Part
     - Depth 2 (release 1.3)
     - Depth 4
   * - Partition: clock network, sequential, combinational
     - 1.950, 1.167, 0.113
     - 2.680, 1.498, 0.186
   * - Partition total
     - 3.230
     - 4.364
   * - Strip
     - 70.72
     - 75.52 (top run 3), 74.28 (top run 8)

The depth-4 top's idle run counted 132 signals that stay unknown through the
stretch, none of which moves to or from X, and with the top's own activity the
four partitions came within 2% of the partition's own figure.

Top run 8, the depth-4 top that make rebuilds and that signed off, was broken
down the same way (``make power-breakdown DEPTH=4`` on its sign-off run):

.. list-table:: Top by group, depth 2 (top run 35), depth 4 (top runs 3 and 8), tt_025C_1v80 (mW)
   :header-rows: 1

   * - Group
     - Depth 2
     - Depth 4, run 3
     - Depth 4, run 8
   * - Clock network
     - 8.644
     - 8.908
     - 7.708
   * - Sequential
     - 6.415
     - 6.674
     - 6.553
   * - Combinational
     - 10.131
     - 9.945
     - 10.065
   * - SRAMs and serializer, instance table
     - 14.295
     - 14.557
     - 14.555
   * - Strip
     - 113.47
     - 118.27
     - 117.06

Against depth 2, run 8's strip draws 3.59 mW more: the four partitions' 4.20
mW, less 0.94 mW in the top's clock network, which has 89 fewer cells (874
against 963) without dummy loads. Idle, run 8 draws 74.28 mW: top cells
11.80 mW (clock 6.29), SRAM views 8.96 mW, SRAM static 36.0 mW and the four
partitions 17.46 mW, each within 2% of its own idle figure with the top's
activity.

Causes ranked by measured power
-------------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - mW in release 1.2
     - Where
   * - SRAM clock edges while the port is not selected
     - 13.7 of 26.7
     - top
   * - Column bus data toggling through hold delays outside the beats
     - 14.8
     - top 3.9, partitions 4 x 2.7
   * - Free-running registers that seldom change
     - 4.3 at the top, 0.8 in each partition
     - trigger store, head engines, merge, arbiter
   * - Clock network of the top, trunks and branches across the die
     - 10.4
     - top

Attempts in release 1.3
-----------------------

Every attempt was judged by the sign-off's power check on a complete run of
the level it changes, against release 1.2's figures.

SRAM port clocks and the trigger store (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM wrapper gates each port's clock with its access (a ``clock_gate``
instance, mapped to ``sky130_fd_sc_hd__sdlclkp_4``), and the trigger store
loads its 512 bits as 16 gated words. The first form gated the write port with
its own enable alone. The macro's model then kept the port selected after the
last write and returned X for a later read of that address, so every testbench
run failed. A register that gave the write port one more edge after each write
was placed in the 60 um channel between two SRAMs, where no spare cluster can
reach it. The write port is therefore clocked in every read as well.

In top run 33 global placement left a hit buffer's read capture register 300
um from its SRAM pin, in the same channel, so the flow now places the capture
registers under their data pins after global placement. That run also left
one net over the antenna rule after five rounds, so the top now has the
partition's antenna stage (``make quokka_eoc-antenna``). Its outline had grown
by one row with the new cells, so the top's core is now held at release 1.2's
346 rows. In top run 34 the hit buffers' write-port gates missed setup by 0.16
ns at global routing: their enable takes the head engines' read request late in
the cycle, and the tree hook had hoisted the gates' clock pins above their leaf
buffers, 0.85 ns ahead of the registers. The hit buffers write in 95% of the
cycles, so their write ports keep a free clock, and the SRAM port gates stay on
their leaf buffers. Top run 35 is the result.

.. list-table:: Top at the workload, top run 31 (release 1.2) against top run 35 (release 1.3), tt_025C_1v80 (mW)
   :header-rows: 1

   * - Part
     - Release 1.2
     - Release 1.3
   * - SRAM clock edges, hit buffers (4)
     - 17.82
     - 11.71
   * - SRAM clock edges, event queues (2)
     - 8.90
     - 2.52
   * - Top's clock network
     - 10.43
     - 8.64
   * - Top's sequential cells
     - 8.20
     - 6.42
   * - Top's combinational cells
     - 10.92
     - 10.13
   * - Trigger store (all groups but its clock)
     - 2.32
     - 0.49
   * - Strip total (``power_mw``)
     - 130.32
     - 113.47

The SRAM ports now take a clock edge only in the cycles that use them: the
event queues' write ports in 37% of the cycles and their read ports in 19%, the
hit buffers' read ports in 31%, while the hit buffers' write ports run free.
The trigger store's registers take 0.033 edges a cycle in place of 1, and
72.0% of the top's registers are behind a clock gate (60.3% in release 1.2).
The strip draws 113.47 mW, 16.85 mW (12.9%) less than release 1.2 and under
the aim of 117 mW, with the partition unchanged at 9.495 mW.

Column bus gating in the receivers (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column receiver was given an AND of the bus with its beat window
(``accept`` or ``beat_pending``) ahead of its beat registers, so that the
delay cells behind the window would stop switching between beats. Synthesis
mapped it to an inverter and a NOR gate for each bit, 1,164 cells and
4,910 um2 more in the partition.

In partition run 11 the outline followed the larger cell area and grew by two
rows (233.92 to 239.36 um), which release 1.3 may not change, and hold repair
still put its delay cells ahead of the gate: each bit kept its port delay cell
and gained a ``dlygate4sd3_1`` on the port net. The partition's sign-off gave
8.771 mW against 9.495 (the column bus's delay cells 1.672 mW against 2.726,
the receivers 0.886 mW against 0.417) with hold +0.021 ns at ff_n40C_1v95.

Partition run 12 held the outline at 84 rows (51% starting utilization) and
kept the column nets dont_touch from the port up to each receiver's gate, so
that hold repair had to delay the gated bus. With only the port nets held, the
delay cells moved in between the inverter and the NOR gate and still switched.
With the inverter outputs held too, hold repair left the beat registers of
column 7 up to 0.38 ns short at ff after global routing (RSZ-0064), and the run
was stopped there.

Neither form is kept, and the partition is release 1.2's (run 10). What limits
the fix is that hold repair chooses where its delay goes, and the gain needs
it behind the gate. Placing the delay cells behind each receiver's gate by
script, or clocking the beat registers earlier so that the bus needs less
hold delay, is left for a later release.
