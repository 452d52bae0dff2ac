Constraints after the clock tree
================================

The port budgets count from the mean clock arrival at the registers, so the
flow reads the SDC again once the tree is built. One trial of
``make colgroup-cts`` on the placed database of 2026-12-23 15:31 UTC checked
that hook. The tree step ran with ``SKIP_CTS_REPAIR_TIMING = 1``, and the hook
set ``::clock_tree_built``, read ``constraints/colgroup/main.sdc`` again and
repaired timing::

   cts: reading .../constraints/colgroup/main.sdc with the tree built
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 309 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 183 hold buffers.

The written ``4_cts.sdc`` holds 1,310 port delays with a ``-reference_pin``.
A session on ``4_cts.odb`` with ``func.sdc`` and estimated parasitics gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +1.72 ns
   * - Hold WNS
     - +0.05 ns
   * - Largest clk latency
     - 2.75 ns
   * - clk skew reported
     - 1.70 ns with uncertainty
   * - Utilization
     - 58%

The clk insertion of 2.75 ns is above the 2.0 ns planned for the partition, and
the stock tree balances gated and free branches coarsely. Both are left to the
clock tree work, which has not started.
