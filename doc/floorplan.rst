Quokka-EOC floorplan
====================

The strip is one row of four partitions along the top edge, under the 48
region-columns of the matrix, with the SRAMs and the serializer macro in a row
below them. The main sizes and margins are written by
``flow/common/floorplan.py`` and ``flow/quokka_eoc/outline.py`` from each
level's synthesized area, so they move with the RTL. The numbers below come
from the runs recorded under ``runs/`` at ``QUEUE_DEPTH`` 2.

Partition outline
-----------------

The strip width is taken as 6340 um, so a region-column is 132.1 um wide and
each partition serves a quarter of 1585 um. The partition is as wide as its
quarter less the channel, rounded down to the placement site (0.46 um). That
gives 1565.38 um and leaves a 19.62 um channel, within the 20 um limit.

The height follows from the cell area at 50% utilization. Synthesis gives
149,527 um2 of cells. The scan flops that replace the plain flops after
floorplan are larger, so the generator adds their growth (27,521 um2) before it
divides by 0.50 and by the core width. That gives 84 rows of 2.72 um and an
outline of 1565.38 x 233.92 um.

Top outline
-----------

The top's core holds the top-level cells, the six SRAMs and the serializer, and
the partitions' footprints are added to it. At 45% the top-level cells (188,631
um2, and 27,376 um2 more once the scan flops are in) and 1,807,231 um2 of
macros need about 4.50 mm2. The four partitions add 1.46 mm2. Across the 6336
um core that is 346 rows, so the die is 6340 x 946.56 um, 6.7:1. The
partitions stand under a 70 um band at the top edge, which holds the input
buffers and hold buffers of the 2,400 column ports.

The core has been held at these 346 rows since release 1.2
(``QUOKKA_CORE_ROWS`` in the top's make file), because the partition
positions, the pins and the hand-off rest on them. Release 1.3's clock gates
would have added a row, and its cells fill the same core to 45.1%.

.. list-table:: Placement of the top's objects
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Orientation
   * - ``u_colgroup_0`` to ``u_colgroup_3``
     - x 9.66, 1594.82, 3179.98, 4764.68; y 639.2
     - N
   * - Hit buffers and event queues
     - y 115.56; from the left ``u_hit_buffer_0`` at x 22.08,
       ``u_hit_buffer_1`` at 765.44 and ``u_event_queue_0`` at 1508.8, and
       mirrored on the right ``u_event_queue_1`` at 4147.82, ``u_hit_buffer_2``
       at 4891.18 and ``u_hit_buffer_3`` at 5634.54; 60 um apart and 20 um
       from the core's ends
     - FS (write port up, read port down)
   * - ``u_serializer``
     - x 2970, y 40, with a 40 um keep-out
     - N

The SRAMs stand near the core's two ends, the hit buffers outermost and the
event queues inward, and the middle of the core, 1955.9 um between the event
queues, holds the merge unit with its four head engines, the trigger store
and the lane framer round the serializer. Each head engine holds 40 header
slots (about 7,900 cells and 76,000 um2) and is tied to the merge by its
closing inputs and outputs more than to its hit buffer's read port, so the
engines lie in the middle beside the merge, two on each side of the
serializer (run record "Top floorplan with the SRAMs at the ends").

The word buses run from each partition's bottom edge through the band above
the SRAM row to its hit buffer's write port: about 0.6 mm for partitions 0
and 3, and about 1.4 mm for partitions 1 and 2, whose hit buffers lie under
the neighbouring partition. Only wire length changes on these paths, not the
cycle count, so the fixed 12-cycle latency stays. The head engines read their
hit buffers over up to 2 mm, on the merge's side, whose latency is free.

Soft placement blockages cover the column-port band above the partitions and
the channels between them, so the global placer keeps the top's logic below
the partitions; the column ports' buffers are moved into the band after
global placement, under their ports (``flow/quokka_eoc/global_place_post.tcl``).

Depth-4 outline
---------------

The depth-4 levels use the same generators on their own synthesis, and every
width, x position, pin and object below the partitions stays as at depth 2.
Only the partitions grow, in height, and the die grows upward with them.

The depth-4 partition synthesizes to 228,568 um2 of cells, and its scan flops
add 42,536 um2. At 50% across the 1561.7 um core width that is 128 rows, so
the partition is 1565.38 x 353.6 um, 44 rows taller than at depth 2. The
floorplan check reads a starting utilization of 0.499 on the first depth-4
placement.

The top's own cells are those of depth 2 (193,146 um2, and 27,376 um2 more
once the scan flops are in), with the same 1,807,231 um2 of macros, so at 45%
they need 4.51 mm2 as before. The four taller partitions add 2.21 mm2. Across
the 6336 um core that is 390 rows, so the die is 6340 x 1066.24 um, 5.9:1, and
the top's own starting utilization stays at 0.45. The partitions stand at y
639.2 under the same 70 um band, the SRAMs at y 115.56, and the bands above
and below the SRAM row are 112.84 and 107.1 um, as at depth 2. The word buses
and the hit-buffer writers therefore see the same distances.

The top's core is held at these 390 rows (``QUOKKA_CORE_ROWS_4`` in the top's
make file), which the generator gave on the first depth-4 synthesis.

Keep-out of the serializer
--------------------------

A placement blockage covers the macro and 40 um around it, and routing
blockages cover the same area on met1 to met4. The rows that cross it are cut,
so no tap cell falls inside. ``ref_clk``, ``link_p`` and ``link_n`` run from
their bottom-edge pins straight into the macro, so the flow buffers none of
them. The lanes and ``clk_out`` cross the keep-out on met5.

Pins
----

Every column port lies on the top edge above its column. In the partition,
the ports of region-column ``j`` lie within its twelfth of the width. The
partition's other ports lie on its bottom edge: the word bus and the bunch count
near the middle, the clocks at the middle where the top's clock trunk arrives,
and the scan ports at the quarters. At the top, the command ports lie on the
bottom edge left of the macro and the ring ports right of it.

Power grid and IR drop
----------------------

Both levels have met1 rails under the rows and met4 straps 1.6 um wide every
27.2 um. The partition's met4 straps run its full height and are its power
pins. The top adds met5 straps at the same pitch, which join the partitions'
met4 and the SRAMs' met4 rings (``vccd1`` and ``vssd1``). The digital supply
enters on the bottom edge. The serializer's ``avdd`` and ``avss`` pins never
join ``VPWR`` or ``VGND``.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top gets 2% and each partition 1%, with 6 mW taken for
each SRAM. At 1.60 V that is 32 mV at the top and 16 mV in a partition. The
partition's sign-off (run 9) computes 0.134 mV on VPWR (0.007%) and 0.108 mV
on VGND with ideal supplies on its met4 pins. The top's sign-off on run 24
computes 14.0 mV on VPWR (0.778% of the 1.80 V supply that the sign-off tool
reports against), and ``make ir-total`` adds the partition's drop for 0.786%.

Clock structure
---------------

``clk`` leaves the serializer's top edge, passes the top's clock mux in the
pocket above the macro and runs through the band between the SRAMs and the
partitions to each partition's clock pin at the middle of its bottom edge.
Each partition pin gets a separate line of three ``clkbuf_16`` from the mux
(a root beside it, a repeater halfway and a leaf just below the pin). The
top's tree serves only the top's registers and SRAMs. ``ring_clk`` is built
the same way from its mux beside the main one.

Every clock gate at the top drives its registers through one level of
buffers. A gate whose registers lie in clumps more than 150 um apart is copied
once for each clump, which is the case for every hit-buffer writer: part of
its registers sits at its partition's word bus and part beside the merge.

Above the gates, the top's tree is the builder's H-tree with its branch
buffers moved to the centre of their loads. Each tree net that still has more
than 0.4 ns of slew at the tree step gets a second ``clkbuf_16`` at the same
place, and its loads are shared between the two by position. That takes about
1 ns off the top's registers at ss_100C_1v60, so a delay cell between the main
mux and the tree then brings the mean of the top's registers back to within
0.3 ns of the partitions' registers (their clock pin plus the middle of the
view's internal insertion). The port budgets of the partition count from its
own registers, so the two levels must stay aligned. The ring tree gets delay
cells until the mean of its registers is within 0.3 ns of the main tree's in
shift mode, where ``test_clk`` runs both trees and reaches the main mux about
0.55 ns later than the ring mux. ``ring_clk`` is asynchronous to ``clk``, so
this delay costs nothing in the functional modes.

The clock ECO stage works on the routed top. It extracts the top at the three
corners, times each mode, and gives a port register outside its clock's window
at ss_100C_1v60 (0.35 ns for ``clk``, 1.1 ns for ``test_clk``, 2.5 ns for
``ring_clk``) a delay cell on its clock pin, with a hold delay at any input that
would keep less than 0.1 ns of hold at ff_n40C_1v95. A late port register gets
its clock from above its leaf buffer. A leaf whose register pins see more than
135 ps at tt_025C_1v80 loses its dummy loads and gets a ``clkbuf_16`` if it has
a smaller buffer, and one more than 5 ps over is also split in two. The stage stops on a measurement that it cannot read and
on a register that no single shift can place inside every window.

Insertion budget
~~~~~~~~~~~~~~~~

The limit is 5.5 ns from the serializer's ``clk_out`` to any flop, and the
flow aims at 5.2 ns, so that a later ECO does not start at the limit. The
budget below shares the aim between the levels. Its figures are flat and
extracted at ss_100C_1v60 with the 5% late derate (``make flat-timing``),
except the trunk, which is the tree step's estimate, and the partition's own
tree, which is its view's ``min_clock_tree_path`` and ``max_clock_tree_path``
without derate. Release 1.0 is top run 24
and release 1.1 is top run 29, both on partition run 9.

.. list-table:: Insertion budget per level at ss_100C_1v60
   :header-rows: 1

   * - Part of the clock path
     - Budget (ns)
     - Release 1.0 (ns)
     - Release 1.1 (ns)
   * - Serializer pin to partition clock pin, through the trunk
     - 2.2
     - 1.55 to 2.15
     - 1.53 to 2.13
   * - Inside the partition, pin to flop (the view's clock tree path)
     - 2.7
     - 1.90 to 2.34
     - 1.90 to 2.34
   * - Serializer pin to the partitions' flops
     - 4.9
     - 3.66 to 4.72
     - 3.61 to 4.68
   * - Serializer pin to the top's flops
     - 5.0
     - 3.62 to 5.49
     - 3.33 to 4.90
   * - Mean of the top's flops less the partitions' mean
     - -0.3 to +0.3
     - +0.40
     - -0.02

The partitions set the budget. Their trunk and their own tree leave about
0.3 ns under the aim for routing and ECO growth, and the top's tree is built to
arrive at the partitions' mean, because the port budgets of the partition
(bunch and column inputs, word outputs) count from its own registers and the
top's from the top's. The top's tree may spread its flops over the same range
as the partitions', and its latest flop stays under 5.0 ns. In release 1.0 the
top's loaded tree levels put 469 flops over the aim (at most 5.491 ns) and its
registers 0.40 ns after the partitions'. In release 1.1 the split tree nets
and the delay ahead of the tree give the top 3.33 to 4.90 ns with no flop over
the aim, and the two means lie 0.02 ns apart (``runs/quokka_eoc/clock_tree.rst``,
top runs 28 and 29).

Inside the partition, ``clk`` goes from the pin to two ``clkbuf_16`` roots
beside it, one for each half of the strip. Each root drives two group buffers
on the middle row, one for each quarter, and each group buffer drives three
taps, one for each band of 130 um. A tap drives the clock gates of its band
directly, and the tree builder makes the trees behind the gates. A gate of more
than 100 registers, whose tree takes one level more, hangs on the group buffer
instead. The free registers of a quarter hang on two ``clkbuf_4`` from the
group buffer, which take about as long as a tap and a gate. At ss_100C_1v60
with the late derate, a column receiver's register sees the pin at 0.09 ns, the
root at 0.48 ns, the group buffer at 0.93 ns, the tap at 1.25 ns, the gate's
output at 1.60 ns and the two levels of the builder's tree at 2.27 ns.
``ring_clk`` keeps the builder's tree.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
functional change after the base masks are frozen needs new metal only. A
cluster holds 12 cells, chosen for the changes that this design is most likely
to need:

.. list-table::
   :header-rows: 1

   * - Cells
     - Serves
   * - ``nand2_1`` x2, ``a21oi_1``
     - A comparator or counter bit with its carry, or a gated enable
   * - ``xor2_1``
     - A comparator or counter bit, or an inverted polarity under a control
   * - ``nor2_1``, ``o21ai_1``
     - A gated or combined enable
   * - ``inv_2``
     - An inverted polarity
   * - ``mux2_1``
     - A new select on a data or control path
   * - ``dfrtp_1`` x2
     - One more register stage, with its asynchronous reset
   * - ``buf_2``
     - A long wire or a new load on a busy net
   * - ``conb_1``
     - The cluster's own tie cell

The spare step aims at 2% of a level's standard cells, taps and fill aside,
and adds clusters until every register is within reach. The partition has 33
clusters (396 cells, 2.3% of its 17,047 cells at global placement, 3,427 um2,
0.96% of its core), so its starting utilization is 50% without the spares and
51% with them. The top had 49 clusters in release 1.2 (588 cells, 2.2% of
26,869 cells, 5,089 um2), which add 2.4% to its 216,007 um2 of own cells and
take its starting utilization from 45% to about 46%. In release 1.3 it has 51
(612 cells, 2.3% of 26,990 cells, 5,296 um2).

The clusters follow the placed registers, not a grid. The flow adds them
after global placement and scan stitching (``flow/common/spare_cells.tcl``).
One cluster sits at the centre of the registers of each named unit: the packer,
the tree encoder, the arbiter and each of the twelve column queues in the
partition, and the merge unit, each head engine, the trigger store, the lane
framer, the command decoder and each hit-buffer writer at the top. The others
are spread over the registers by k-means, and a register that is still out of
reach gets a cluster of its own. Every register must lie within 100 um of every
cell of a cluster in the partition and within 150 um at the top, and the script
aims 15 um short of that to leave room for legalization. A cluster is placed on
a register or on a 40 um grid point that is at least 25 um from an SRAM, 55 um
from the serializer (its 40 um keep-out and 15 um more) and 15 um from a
channel between partitions.

Every input of a cluster is tied to its own ``conb_1``, half to the high and half
to the low output, and every output is left open. The combinational cells, the
tie cell and the tie nets are dont_touch. The flip-flops cannot be dont_touch,
because the tree builder stops on a dont_touch flip-flop, so they are held in
reset with their clock, data and reset pins tied low. The spares are added after
the scan chains are stitched and are plain flip-flops, so no chain and no data
path passes through them.

A spare flip-flop gets its clock in an ECO from the nearest leaf net of its
domain, joined in metal. Until then it costs no clock power and does not enter
the clock tree, its insertion, skew or slew. When it is used, the leaf buffer
takes one more sink of about 2 fF and a short wire, a few picoseconds on that
leaf, which the ECO's own timing run must show.

A change after the base layers are frozen goes through the metal-only ECO
stage (``make colgroup-eco`` in a copy that holds the changed RTL, described
with its rehearsal in ``runs/colgroup/metal_eco.rst``). It maps each changed
cone onto free spares within 100 um of the register that the cone feeds,
routes only the nets that it touches, and fails when a cone does not fit. It
does not yet use the spare flip-flops.

``make colgroup-checks`` and ``make quokka_eoc-checks`` check the clusters on
the placed database: complete, tied by their own tie cell, no wider than 40 um,
about 2% of the cells, within reach of every register, and clear of the
channels, the keep-out and 10 um round each SRAM.

Routing layers
--------------

The partitions route on met1 to met4, so met5 stays free at the top for its
straps and the long crossings. The top routes on met1 to met5.
