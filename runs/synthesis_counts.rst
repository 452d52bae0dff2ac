Partition cell counts by queue depth
====================================

These are the cell counts of ``colgroup`` at its first synthesis, for each
accepted ``QUEUE_DEPTH``. They come from the working tree of 2026-12-23 15:37
UTC (last RTL change 15:24, on top of commit a88c3c3), synthesized by
``make colgroup-counts`` with the partition's flow settings (Yosys with
read_slang, kept hierarchy, clock gates, area script, sky130hd typical
Liberty). Flip-flops are counted before the scan flops are swapped in.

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

Logic includes inverters and tie cells. Buffers are the buffers and delay
cells that ABC and Yosys insert. Depth 1 is nearest the planned 16,000 cells
and depth 2, the planned depth, is 10% above it.

You can repeat the table with ``make colgroup-counts``, which prints the same
columns from each depth's ``synth_stat.json``.
