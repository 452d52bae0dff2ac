Partition global routing
========================

The first runs past the clock tree stopped in global routing. The partition is
a strip of 1565 x 248 um whose buses run along it: the column records chain
from column to column towards the encoder, and every column's candidate tags
meet in the arbiter. Only met1 and met3 run horizontally below the partition's
top layer (met4), so the horizontal edges overflowed and the vertical ones did
not.

Runs
----

Each run started from the same RTL (commit 3a9410d for the partition modules)
with 4 threads. Overflow is the sum over the congested edges that the router
reported.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement density
     - Adjustment met1 / met2 / met3 / met4
     - Result
   * - A
     - 0.60
     - 0.6 / 0.45 / 0.2 / 0.15
     - 20,175 horizontal and 24 vertical overflow on 5,780 of about 8,100
       gcells after three rounds of 30 iterations, stopped
   * - B
     - 0.52
     - 0.3 / 0.45 / 0.05 / 0.15
     - 1,477 horizontal and 151 vertical overflow, concentrated between x = 1040
       and 1300 um, where the arbiter sits, stopped in the third round
   * - B, records chained from both ends
     - 0.52
     - 0.3 / 0.45 / 0.05 / 0.15
     - 8,567 horizontal and 166 vertical overflow. The change was dropped and
       the RTL kept
   * - C
     - 0.50
     - 0.2 / 0.45 / 0.0 / 0.15
     - 10 overflow (met3 9, met4 1), GRT-0116
   * - D
     - 0.50
     - 0.2 / 0.45 / 0.0 / 0.05
     - 12 overflow with ``-allow_congestion``. The flow's incremental routes
       after repair then stopped (GRT-0232, GRT-0116), since they do not take
       that option
   * - E
     - 0.50
     - 0.15 / 0.45 / 0.0 / 0.05
     - no overflow, 316 antenna diodes

Run A's congestion report, binned in 65 x 28 um tiles, had overflow in almost
every tile between x = 65 and 1430 um. In run B it had fallen by 93% and sat
over the arbiter, whose 7,900 cells compare every column's key with every
other's. The run with the records chained from both ends towards the middle
was meant to take the record bus's return path out of the right half, but it
placed the arbiter differently and congested more, so the RTL stays as it was.

Run E's final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1             81648         62732           76.83%             0 /  0 /  0
   met2             53142         36747           69.15%             0 /  0 /  0
   met3             76656         52840           68.93%             0 /  0 /  0
   met4             41514          9634           23.21%             0 /  0 /  0
   Total           252960        161953           64.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1517786 um

The layer adjustments are set in ``flow/colgroup/route_pre.tcl``, so the placer
does not read them. met1 at 77% of its capacity is more than the detailed
router usually routes cleanly on sky130hd, and met4 is three quarters free. The
vertical layers cannot carry the horizontal demand.

Clock pins
----------

The partition's ``clk`` and ``ring_clk`` pins were placed with their centre on
the die edge, so half of each lay outside it (GRT-0036). ``place_pin`` now
takes ``-force_to_die_boundary``.
