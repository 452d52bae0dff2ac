Flat timing of the release
==========================

``make flat-timing`` reads both levels' final netlists and the extracted
parasitics of their sign-off runs as one design, with the partition's netlist
and SPEF placed at each of its four instances, and times it with each mode's
constraints at ss_100C_1v60 and ff_n40C_1v95. The figures below come from the
release run of 2026-12-25 (fresh clone at 8036c5b, partition run 9 and top
run 24, ``runs/release.rst``). ``make handoff`` copies the full reports into
``build/handoff/flat/``.

Summary (``build/flat/final/summary.txt``, excerpt)::

   mode   corner        setup ns  hold ns  clock     latency min  latency max  verdict
   func   ss_100C_1v60  0.072     0.384    clk       3.275        5.491        PASS
   func   ff_n40C_1v95  4.108     0.053    clk       1.176        1.940        PASS
   ring   ss_100C_1v60  0.072     0.384    clk       3.275        5.491        PASS
   ring   ff_n40C_1v95  4.108     0.053    clk       1.176        1.940        PASS
   shift  ss_100C_1v60  1.855     0.231    test_clk  2.980        6.258        PASS
   shift  ff_n40C_1v95  7.192     0.031    test_clk  1.048        2.210        PASS

Worst paths
-----------

The worst path of each check, from ``setup.rpt`` and ``hold.rpt`` of each
session. The ring sessions give the same paths as func.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func, ss_100C_1v60
     - setup
     - +0.072
     - ``u_colgroup_3/u_column_arbiter/grant[22]_reg``
     - ``u_colgroup_3/u_tree_encoder/record[34]_reg``
   * - func, ss_100C_1v60
     - hold
     - +0.384
     - ``u_colgroup_3/g_column[7].u_col_receiver/record[65]_reg``
     - ``u_colgroup_3/u_tree_encoder/record[88]_reg``
   * - func, ff_n40C_1v95
     - setup
     - +4.108
     - ``u_hit_buffer_3/u_sram/u_macro``
     - ``u_hit_buffer_3/read_data[22]_reg``
   * - func, ff_n40C_1v95
     - hold
     - +0.053
     - ``u_colgroup_3/g_column[7].u_col_receiver/record[65]_reg``
     - ``u_colgroup_3/u_tree_encoder/record[88]_reg``
   * - shift, ss_100C_1v60
     - setup
     - +1.855
     - ``rst_n``
     - ``u_colgroup_3/u_column_arbiter/grant[22]_reg``
   * - shift, ss_100C_1v60
     - hold
     - +0.231
     - ``u_colgroup_3/u_ring_segment/status_holding[22]_reg``
     - ``u_colgroup_3/u_ring_segment/status_register[22]_reg``
   * - shift, ff_n40C_1v95
     - setup
     - +7.192
     - ``rst_n``
     - ``u_colgroup_3/u_column_arbiter/grant[23]_reg``
   * - shift, ff_n40C_1v95
     - hold
     - +0.031
     - ``u_colgroup_3/u_ring_segment/status_holding[2]_reg``
     - ``u_colgroup_3/u_ring_segment/status_register[2]_reg``

The worst paths of func and ring lie inside partition 3, which the top's
abstract does not show. Its own sign-off gives setup +0.063 ns and hold +0.029
ns, so the flat run reads them 9 ps and 24 ps better. The worst shift setup
path starts at ``rst_n`` and ends in the arbiter of partition 3.

Paths across the partition boundaries
-------------------------------------

The worst path into and out of any partition (``summary.txt``, excerpt, slack
in ns)::

   func ss_100C_1v60 setup in: 0.839 u_colgroup_2: col_valid[31] -> u_colgroup_2/g_column[7].u_col_receiver/_43_/GATE
   func ss_100C_1v60 setup out: 2.168 u_colgroup_3: u_colgroup_3/u_word_sender/word_valid_reg/Q -> u_hb_writer_3__654__copy2/GATE
   func ff_n40C_1v95 hold in: 0.253 u_colgroup_3: scan_in[9] -> u_colgroup_3/g_column[6].u_col_queue/slot_record[0][51]_reg/SCD
   func ff_n40C_1v95 hold out: 0.373 u_colgroup_2: u_colgroup_2/g_column[6].u_col_queue/col_ready_reg/Q -> col_ready[30]
   shift ss_100C_1v60 setup in: 1.855 u_colgroup_3: rst_n -> u_colgroup_3/u_column_arbiter/grant[22]_reg/RESET_B
   shift ff_n40C_1v95 hold in: 0.222 u_colgroup_3: scan_in[9] -> u_colgroup_3/g_column[6].u_col_queue/slot_record[0][51]_reg/SCD
   shift ff_n40C_1v95 hold out: 0.375 u_colgroup_2: u_colgroup_2/g_column[6].u_col_queue/col_ready_reg/Q -> col_ready[30]

The external delays that these paths imply at the partitions' pins are in the
Integration notes ("Partition port budgets").
