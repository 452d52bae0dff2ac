Partition clock tree
====================

These runs built the partition from synthesis to global routing at the RTL of
commit ``958e4f3``, with the rebudgeted ``constraints/colgroup/main.sdc``, and
replaced the stock tree with a trunk of its own (``flow/colgroup/cts_pre.tcl``).
The flow ran with two threads. Latencies are at ss_100C_1v60 unless a line
says otherwise, with placement parasitics at the tree stage and global-route
parasitics after global routing, so they are estimates. A register's latency
is the mean of its early and late arrival, as sign-off takes it, and port skew
is the largest distance of a register on a port path (1,223 of them) from the
mean of all 4,268 ``clk`` registers.

Cause
-----

The stock builder took the 56 clock gates and the 305 free registers of
``clk`` as one net across the whole 1565 um strip. It built an H-tree for the
gates, a second tree for the free registers and a tree behind each gate, and
balanced them only coarsely. On the placement of these runs the stock tree
reached the registers at 2.35 to 3.11 ns, and 375 port registers lay more than
0.3 ns from the mean (from -0.398 to +0.361 ns). The routed partition of
``make signoff`` showed the same at sign-off, with 0.347 ns of port skew and
153.9 ps of clock-pin slew at tt_025C_1v80. The placed clock gates lie a median
of 143 um (up to 347 um) from the middle of their registers, so the trees
behind them start far from their loads.

Fix
---

The hook takes every sink off the ``clk`` port net and builds the trunk from
the pin at the middle of the bottom edge:

* two ``clkbuf_16`` roots beside the pin, one for each half of the strip;
* four group buffers on the middle row, one for each quarter;
* twelve taps on the middle row, one for each 130 um band, each driving the
  clock gates of its band directly (a tap with no gate is removed);
* two ``clkbuf_4`` from each group buffer to the free registers of its quarter,
  which stand for the tap and the gate of a gated register.

Each clock gate is first moved to the mean position of its registers. A gate of
more than 100 registers (two in ``u_tree_encoder`` and one in
``u_record_packer``) gets a tree of three levels where the others get two, so
it hangs on its group buffer and skips the tap. The hook then sets
``CTS_ARGS`` with ``-clk_nets`` for the free registers' nets, every net behind a
clock gate and the ``ring_clk`` nets, so that the builder makes only the trees
below the trunk::

   cts: 361 sinks taken off clk
   cts: clk_tap_0 drives 4 clock gates
   ...
   cts: clk_tap_11 drives 3 clock gates
   cts: the tree builder serves 64 nets

The builder made trees of depth 2 behind 62 of those nets and of depth 3
behind the three large gates.

Runs
----

Trials in separate sessions on the placed database came first. With the
builder below each tap, it put three levels between a tap and its four to
eight gates, and the free registers came 0.9 ns ahead of the gated ones (1.9
against 2.8 ns), because the builder does not balance gated branches of the
nets that it is given. ``-balance_levels``, ``-sink_clustering_size`` and
``-sink_clustering_max_diameter`` left the trees unchanged.

Run 1 drove the twelve taps from the two roots directly, with the free
registers in twelve bands. Port skew at the tree stage was -0.297 to +0.229 ns,
the smallest band of free registers (two registers) being the early one. The
two root nets carried 780 um of wire and six taps each, with 200 to 280 ps of
slew at tt_025C_1v80 at the taps, so the group buffers were added in run 2. Run
2 stopped in the repair after global routing::

   [ERROR GRT-0183] Net clknet_0_g_column\[7\].u_col_queue\/_040_: heap underflow during 3D maze routing.

Run 3 is run 2 with ``-apply_ndr none``, which takes the builder's non-default
rule off the tree, and it reached global routing with no overflow. A rebuild
from synthesis at commit ``7572e6c`` with three threads (``make colgroup-grt``)
gave the same figures to the picosecond. The stock tree on the same placed
database (the tree step alone, then global routing) is the "before" column. Its
hold repair added 1,627 buffers, and its global routing failed::

   Total           256101        170809           66.70%             2 /  0 / 21
   [ERROR GRT-0116] Global routing finished with congestion.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree, tree stage
     - Run 3, tree stage
     - Run 3, global routing
   * - Register latency, ss_100C_1v60
     - 2.35 to 3.11 ns
     - 1.94 to 2.45 ns
     - 1.98 to 2.47 ns (mean 2.27 ns)
   * - ``report_clock_latency``, clk, min and max
     - 2.23 and 3.27 ns
     - 1.84 and 2.57 ns
     - 1.88 and 2.59 ns
   * - Port skew, ss_100C_1v60
     - -0.398 to +0.361 ns, 375 over 0.3 ns
     - -0.203 to +0.055 ns
     - -0.208 to +0.041 ns
   * - Port skew, tt_025C_1v80 and ff_n40C_1v95
     -
     -
     - -0.137 to +0.034 ns and -0.101 to +0.026 ns
   * - Clock-pin slew, tt_025C_1v80
     - 151.4 ps, 7 pins over 150 ps
     - 131.2 ps
     - 142.1 ps
   * - Clock buffers
     - 548
     - 534 (25 of them in the trunk)
     - 534
   * - Hold endpoints before repair, hold buffers
     - 1,742, 1,627
     - 1,209, 956
     - 966 buffers
   * - Setup WNS after repair
     - +0.052 ns
     - -0.200 ns (TNS -0.353 ns)
     - -0.278 ns (TNS -0.494 ns, 4 endpoints)
   * - Hold WNS after repair
     - +0.034 ns
     - +0.023 ns
     - +0.049 ns
   * - Global-route overflow
     - 21, failed
     -
     - 0

``ring_clk`` keeps the builder's tree, with its registers at 2.10 to 2.24 ns
and port skew within 0.1 ns at global routing. Setup and hold of the ring and
shift clocks are met at both stages.

Open points
-----------

Setup misses by up to 0.278 ns at four column receivers after global routing.
Each is a ``col_data`` input whose hold repair at the tree stage put three
``dlygate4sd3_1`` on the path, two of them ahead of an input buffer that
feeds two registers, where one would have met hold. Each takes 1.3 to 1.5 ns
at ss_100C_1v60::

   col_data[68] (in)                                        9.260
   hold3140/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.330   10.591
   hold3075/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.500   12.091
   input645/X (sky130_fd_sc_hd__clkdlybuf4s15_1)   0.575   12.666
   hold3076/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.344   14.010
   g_column[1].u_col_receiver/record[68]_reg/D              14.010
   slack (VIOLATED)                                        -0.278

The same registers end with 0.44 to 0.92 ns of hold slack at ff_n40C_1v95.
The need for hold comes from the column inputs' budget of -0.5 ns against the
mean clock, and the stock tree needed even more hold buffers there, so this is
left to the repair and the budget rather than to the tree.

The leaf slew of 142 ps leaves 8 ps to the limit of 150 ps before extraction,
and the builder's clustering options did not change the leaves. No run went
past global routing, so nothing here is signed off. The top's trunk was
balanced for about 2.7 ns inside the partition, and the partition now takes
about 2.3 ns on average, so the top's flat timing must be checked again.
