Top clock trunks
================

This run rebuilt the top from synthesis to global routing on the routed
partition's views (``build/colgroup/views``) and the RTL of commit
``81e836a``, with new clock-tree hooks. All latencies below are at
ss_100C_1v60 with placement parasitics unless a line says otherwise, so they
are estimates.

Cause
-----

The top's tree took the four partitions' ``clk`` pins as ordinary sinks and
balanced them with its own flops. The pins arrived at 3.6 to 4.1 ns, and the
partitions' own trees add 2.36 to 3.05 ns (``min_clock_tree_path`` and
``max_clock_tree_path`` of the slow view), so the partitions' flops came out
about 2.5 ns after the top's. The top's hold repair then met the view's 1.8 ns
hold at ``col_data`` with about 5,000 buffers. ``ring_clk`` had the same
structure. The builder put the ring mux's output gate beside the ring
controller, 550 um from the rest of the mux, and one leaf net ran from there to
the partitions' ``ring_clk`` pins (1.45 ns of slew at ``u_colgroup_0``).
``test_mode`` is held by case analysis in the flow, so no repair touched it,
and its net reached the partitions' pins with 5 to 6 ns of slew at
tt_025C_1v80.

Fix
---

``flow/quokka_eoc/cts_pre.tcl`` places both clock muxes in the pocket above
the serializer, sizes their output gates up to ``nand2_4``, legalizes them and
holds them there (``FIRM``), because the tree builder moves a root's driver
towards its sinks. It then takes the partitions' ``clk`` and ``ring_clk`` pins
off the mux nets, and runs ``repair_design`` once with the case analysis on
``test_mode`` lifted.

The builder then makes trees for the top's registers and SRAMs only.
``flow/quokka_eoc/cts_post.tcl`` connects the partition pins back to the mux
outputs and builds one line of three ``clkbuf_16`` for each pin with
``insert_buffer``: a root beside the mux, a repeater halfway along the path
through the band between the SRAMs and the partitions, and a leaf 10 um below
the pin. The trunk nets are marked as clock nets. A shared H-tree was tried
first and needed four levels, because one ``clkbuf_16`` stage with 350 fF
takes about 0.7 ns at ss_100C_1v60, which put the pins at 3.12 ns.

The top's own tree kept its spread of 2.7 ns with the builder's default
clustering. Leaf clusters of 20 sinks within 50 um (``CTS_ARGS``) cut it to
1.9 ns. A buffer distance of 100 um doubled the latency, and clusters of 15
within 50 um or 20 within 30 um were slightly worse. Insertion-delay balancing
still crashes, now in the balancer for ``clk`` alone, because ``clk`` starts at
a macro pin::

   [INFO CTS-0033] Balancing latency for clock ring_clk
   [INFO CTS-0036]  inserted 2 delay buffers
   [INFO CTS-0033] Balancing latency for clock clk
   Signal 11 received
    2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
    3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin

The tree step's report (``clock_latency_cts.rpt``) lists the pins::

   Partition clock pins (arrival and slew, ns)
   u_colgroup_0/clk           2.305   0.121
   u_colgroup_0/ring_clk      3.677   0.306
   u_colgroup_1/clk           1.678   0.117
   u_colgroup_2/clk           1.671   0.118
   u_colgroup_3/clk           2.295   0.121

Results
-------

"Before" is the stock hooks on the same placement (the tree step alone), and
for global routing the main build's run 15 on the trial views. Partition flops
are given as the pin's arrival plus the view's internal insertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk`` at the top's flops (min, mean, max)
     - 3.55, 4.47, 6.06 ns
     - 3.64, 4.72, 5.59 ns
   * - Top flops over 5.5 ns
     - 115
     - 25
   * - ``clk`` at the partitions' pins
     - 3.62 to 4.11 ns
     - 1.67 to 2.31 ns
   * - ``clk`` at the partitions' flops
     - 5.98 to 7.16 ns
     - 4.03 to 5.36 ns
   * - ``ring_clk`` at the partitions' pins
     - 4.99 to 6.37 ns, slew up to 1.45 ns
     - 3.04 to 3.68 ns, slew 0.31 ns
   * - Setup WNS after the tree and repair
     - +0.036 ns
     - +0.154 ns
   * - Hold WNS after the tree and repair (fast)
     - -0.350 ns (RSZ-0064)
     - +0.050 ns
   * - Hold buffers in the tree step
     - 4,966 (5,581 in run 15)
     - 332
   * - Setup and hold WNS after global routing
     - +0.015, +0.050 ns (run 15)
     - -0.040, +0.050 ns
   * - Hold buffers in global routing
     - 601 (run 15)
     - 24
   * - Global routing overflow
     - 67 (run 15)
     - 65
   * - Clock-pin slew over 150 ps at tt_025C_1v80, top flops
     - 527 ``clk``, 11 ``ring_clk``
     - 580 ``clk``, 0 ``ring_clk``
   * - ``test_mode`` slew at the partitions' pins, tt_025C_1v80
     - 5.4 to 6.4 ns
     - 0.17 to 0.20 ns

The setup miss after global routing is one endpoint, ``csb1`` of
``u_hit_buffer_3``'s SRAM (``RSZ-0062``). Global routing's overflow is again on
met5 near the serializer.

Flat timing
-----------

``checks/flat_timing.py`` ran in ``func`` on the tree step's databases of both
levels (the top's ``4_cts.odb``, the partition's ``build/colgroup/final``),
with placement estimates written by ``checks/flat_netlist.tcl``, so each run
ended in FAIL and none is a verdict:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup ss (ns)
     - Hold ss (ns)
     - Hold ff (ns)
     - ``clk`` insertion max (ns)
     - Skew ss (ns)
   * - Before
     - +0.036
     - -0.964
     - -0.467
     - 7.263 (partition flop)
     - 3.721
   * - After
     - +0.154
     - +0.157
     - -0.045
     - 5.640 (``u_hb_writer_3``)
     - 1.998

After the change the partitions' flops see 4.15 to 5.44 ns (mean 4.81) and
the top's 3.64 to 5.64 ns (mean 4.72), so only 30 of the top's flops are over
5.5 ns. The worst hold at ff_n40C_1v95 runs from ``u_colgroup_3``'s word
sender to ``u_hb_writer_3``, whose flops are the top's latest.

A first version gave each trunk buffer and its net one name. The netlist then
declared both, so the scan shift check did not compile
(``'ring_trunk_root_u_colgroup_3' has already been declared in this scope``),
and flat timing left 57 nets at the partition pins without parasitics. The
nets now end in ``_net``. On the netlist of the tree step and the routed
partition netlist, ``checks/scan_shift.py`` then passed all ten chains through
the muxes and trunks (``SCAN SHIFT PASS: 10 chains of quokka_eoc``).

Not done or unchecked
---------------------

- 30 of the top's own flops, behind clock gates in ``u_hb_writer_3`` (22) and
  ``u_hb_writer_0`` (8) at the ends of the strip, still see up to 5.64 ns flat,
  and 580 top clock pins exceed 150 ps of slew at tt_025C_1v80. Both come from
  the builder's tree, whose gated branches are not balanced without insertion
  delay.
- The partitions' ``ring_clk`` pins see 0.20 ns of slew at tt_025C_1v80 with
  the leaf buffer 10 um away, because the pin carries 181 fF in the view. Only
  a buffer inside the partition can bring that under 150 ps.
- The SRAM clock pins on the builder's macro tree see up to 0.82 ns of slew at
  tt_025C_1v80.
- Detailed routing, extraction and ``signoff run`` were not run on this
  database, and flat timing ran only in ``func``. Port skew was not measured.
