Partition cell counts by queue depth
====================================

These are the cell counts of ``colgroup`` at synthesis, for each accepted
``QUEUE_DEPTH``, made by ``make colgroup-counts`` with the partition's flow
settings (Yosys with read_slang, kept hierarchy, clock gates, area script,
sky130hd typical Liberty). Flip-flops are counted before the scan flops are
swapped in.

First synthesis
---------------

The first table came from the working tree of 2026-12-23 15:37 UTC (the
balanced-tree arbiter, on top of commit a88c3c3).

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Logic
     - Buffers
     - Flip-flops
     - Clock gates
     - Area (um2)
   * - 1
     - 16,017
     - 12,052
     - 803
     - 3,115
     - 47
     - 121,957
   * - 2
     - 17,615
     - 12,237
     - 1,016
     - 4,303
     - 59
     - 155,155
   * - 3
     - 25,113
     - 18,316
     - 1,247
     - 5,479
     - 71
     - 199,202
   * - 4
     - 29,069
     - 20,862
     - 1,457
     - 6,667
     - 83
     - 236,322

Finished partition RTL
----------------------

The second table came from the working tree of 2026-12-23 17:02 UTC, whose
partition RTL was then committed unchanged in 6c1f23a.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Logic
     - Buffers
     - Flip-flops
     - Clock gates
     - Area (um2)
   * - 1
     - 15,950
     - 11,813
     - 896
     - 3,194
     - 47
     - 122,584
   * - 2
     - 18,510
     - 12,856
     - 1,201
     - 4,394
     - 59
     - 160,458
   * - 3
     - 26,839
     - 19,656
     - 1,518
     - 5,594
     - 71
     - 208,305
   * - 4
     - 33,144
     - 24,499
     - 1,768
     - 6,794
     - 83
     - 254,553

Choice of depth
---------------

Depth 1 is nearest the 16,000-cell estimate, so it was tried first. At depth 1
the testbench's ``disorder`` run failed on the second review's first case.
Column 36 holds the bunch-114 record in its only slot, and the bunch-101 record
waits in the matrix because ``col_ready`` is low. The oldest-first arbiter
grants the 114 record after all 22 records of bunches 102 to 113, so the 101
record lands 23rd in its hit buffer, outside the merge window, and is counted
late::

   ERROR [cycle 3153] event 101 misses the record of column 36 row 81, written to its hit buffer at cycle 3060

A limit on how often a column can be passed over did not help in this case,
because every waiting column reaches the limit together. At depth 2 the column
holds both records, the arbiter ranks every slot, and the 101 record leaves
first. Every run passes at depth 2, so ``QUEUE_DEPTH`` is 2 (18,510 cells, 16%
over the estimate). The cell count is an estimate in the requirements and
nothing was added to reach it.

Depth-4 derivative
------------------

The derivative's first synthesis ran on commit ``593d024``, whose RTL takes the
depth from the ``QUEUE_DEPTH`` define of ``designs/colgroup_d4.json``. It has
24,511 cells, 6,794 flip-flops and 228,568 um2, 15% under the plan's estimate
of 29,000 cells. The depth-2 column is release 1.3's synthesis (partition run
10). ``make colgroup-unit-counts`` prints the table below from both levels'
own synthesis reports. Cells are kit cells, flip-flops are counted before the
scan flops are swapped in, and each unit is summed over its instances.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells, depth 2
     - Cells, depth 4
     - Flip-flops, depth 2
     - Flip-flops, depth 4
     - Area (um2), depth 4
   * - ``col_queue``
     - 12
     - 6,744
     - 11,016
     - 2,340
     - 4,668
     - 130,310
   * - ``column_arbiter``
     - 1
     - 4,572
     - 8,144
     - 234
     - 306
     - 43,885
   * - ``tree_encoder``
     - 1
     - 1,899
     - 1,901
     - 280
     - 280
     - 13,049
   * - ``col_receiver``
     - 12
     - 1,464
     - 1,464
     - 1,176
     - 1,176
     - 25,209
   * - ``record_packer``
     - 1
     - 1,017
     - 1,017
     - 118
     - 118
     - 6,651
   * - ``word_sender``
     - 1
     - 393
     - 393
     - 38
     - 38
     - 2,431
   * - ``ring_segment``
     - 1
     - 292
     - 292
     - 165
     - 165
     - 4,880
   * - ``colgroup`` (own cells)
     - 1
     - 247
     - 248
     - 27
     - 27
     - 1,678
   * - ``reset_sync`` and ``sync_bits``
     - 8
     - 36
     - 36
     - 16
     - 16
     - 475
   * - Total
     -
     - 16,664
     - 24,511
     - 4,394
     - 6,794
     - 228,568

The queues and the arbiter carry the whole growth. The queues double with
their slots (2,328 more flip-flops, 4,272 more cells). The arbiter grows by
3,572 cells for its 60 candidates in place of 36, but only by 72 flip-flops,
because its column keys and grants are per column and per slot. The
earlier count of 33,144 cells at depth 4 in Finished partition RTL above was
made on the partition RTL and synthesis script of commit ``6c1f23a``. Both
have changed since (depth 2 then gave 18,510 cells against 16,664 now), and
that table is kept as it was.
