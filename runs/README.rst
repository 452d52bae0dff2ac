Runs
====

One row for each flow run that decided something, newest last. Placement
figures are at ss_100C_1v60 with ideal clocks and placement parasitics, so they
are estimates. Hold, overflow and DRC stay empty until a run reaches the clock
tree, global routing and GDS. Each record named in the last column gives the
tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Level
     - Run (RTL state)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - colgroup
     - 1 (15:17, balanced-tree arbiter)
     - placement
     - -0.710
     - -5.98
     -
     -
     -
     - 155,155 (synthesis)
     - ``colgroup/placement_timing.rst``
   * - colgroup
     - 2 (15:31, arbiter change)
     - placement
     - +1.805
     - 0
     -
     -
     -
     - 155,155 (synthesis)
     - ``colgroup/placement_timing.rst``
   * - colgroup
     - trial tree (15:31)
     - clock tree
     - +1.72
     - 0
     - +0.05
     -
     -
     -
     - ``colgroup/clock_tree_hook.rst``
   * - colgroup
     - 3 (6c1f23a, depth 2)
     - placement
     - +2.39
     - 0
     -
     -
     -
     - 160,458 (synthesis)
     - ``synthesis_counts.rst``
   * - quokka_eoc
     - 1 to 2 (afternoon)
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 3 to 5 (budget abstract)
     - placement
     - -13.272 to -0.694
     - -771.9 to -37.8
     -
     -
     -
     -
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 6 (trial abstract from the partition's tree)
     - placement
     - +0.066
     - 0
     -
     -
     -
     -
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 7 (6c1f23a, partition abstract from its placement)
     - placement
     - -0.08
     - -0.53
     -
     -
     -
     - 187,753 (synthesis)
     - ``quokka_eoc/placement_timing.rst``
   * - quokka_eoc
     - 8 (6c1f23a, chains stitched)
     - placement
     - -0.00
     - -0.00
     -
     -
     -
     - 187,753 (synthesis)
     - ``quokka_eoc/placement_timing.rst``
