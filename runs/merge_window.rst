Merge window and pace
=====================

Two testbench runs, written from the specification's rates and window rule,
failed on the frozen RTL at both depths. ``close_pace`` sends bursts of records
of one bunch to every partition, with triggers that select empty bunches, and
checks that every event reaches the link at the delay of an isolated bunch.
``window_bound`` sends records that keep every bound of Window and disorder.

.. list-table:: Frozen RTL (16 slots, settled at 13)
   :header-rows: 1

   * - Run and part
     - Depth 2
     - Depth 4
   * - ``close_pace``, 4 records every 10 BX
     - 17 of 58 triggers lost, events 132 cycles apart for triggers 100 apart
     - 20 lost
   * - ``close_pace``, 4 records at 60%
     - events 111 cycles apart, up to 713 cycles late
     - the same
   * - ``close_pace``, 13 records at 60%
     - 30 triggers lost
     - 32 lost
   * - ``close_pace``, 13 records every 26 BX, no trigger
     - 8.48 to 9.18 cycles a record
     - 8.21 to 8.97 cycles a record
   * - ``window_bound``, cases A, B, C
     - 12 of 13, 4 of 13, 0 of 1 records found
     - the same

Cause
-----

A head engine fetches one header every two cycles, because the next header's
address follows from the word count of the one in flight. It counted as settled
with 13 landed headers from its first live slot, with 3 slots of slack. A
closing that released ``N`` records of one engine therefore held the next
closing for ``2(N - 3) + 1`` cycles, and since a bunch closes only when all four
engines are settled, the refills of the four partitions' bursts added up. The
count of 13 came from "in 26 BX a partition grants at most 13 records", which
leaves out the up to 12 records of the record's own bunch and the one that
passes over it, so positions 13 to 26 were not covered.

Sizing
------

The window has to cover 27 positions (Specification, Window and disorder) and
hold a 13-record release on top. Synthesized alone with the kit's default ABC
script, a head engine took:

.. list-table::
   :header-rows: 1

   * - Engine
     - Slots
     - Cells
     - um2
   * - frozen, window size changed only
     - 16
     - 2,552
     - 30,600
   * - frozen, window size changed only
     - 32
     - 4,779
     - 57,000
   * - frozen, window size changed only
     - 40
     - 5,851
     - 70,600
   * - new (found range, front on the first live slot)
     - 30
     - 4,834
     - 53,700
   * - new
     - 40
     - 5,989
     - 70,100

Trial with 30 slots
-------------------

A window of 30 slots (27 and 3 of slack) would have kept the top's starting
utilization near 0.47. To stop the refills from adding up, each engine got its
own close pointer: an untriggered bunch closed without waiting, an engine that
was not settled closed its bunches later, and a triggered bunch waited until
every engine was at it. ``close_pace`` passed at depth 2 and failed at depth 4,
where the closing delay of 112 BX keeps every window full. No trigger was lost
and no record was late, but triggered closings waited for engines that were
refilling::

   ERROR [cycle 9270] close_pace 4 records every 10 BX: event 113 on the link 17 cycles after its closing, isolated 14
   close_pace: 13 records at 60%: 58 of 58 events, 99 cycles apart on average, 14 to 33 cycles after the closing

The trial was not kept.

Result
------

The window has 40 slots. A closing acts on the first 27 from the first live
slot, an engine is settled with 27 landed headers, and the front moves to the
first live slot at once. Both runs pass at both depths, with every event 14
cycles after its closing and 4.000 cycles a record in every partition, and the
whole bench passes (15 runs at each depth). ``workload_seed2``, which failed at
depth 4 with 16 records of one bunch in a partition, now passes.

.. list-table:: Top synthesis in the flow
   :header-rows: 1

   * - Figure
     - Frozen RTL, depth 2
     - 40 slots, depth 2
     - 40 slots, depth 4
   * - Cells
     - 23,611
     - 39,349
     - 39,458
   * - Logic cells, buffers and ties aside (ceiling 39,000)
     - 22,506
     - 37,516
     - 37,615
   * - Top's starting utilization (target 0.45, tolerance 0.02)
     - 0.451
     - 0.485
     - 0.484

Two more changes came from the first top runs on the new engine. The first
placement at depth 4 read -21.2 ns at the engines' occupancy registers,
because the first-live search and the counts had been written as 40-step
chains and the found and settled ranges came from index arithmetic on the new
front::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -21.210 |  -7051.6 |  -1761.6 |  320 | u_merge_unit/g_engine\[0\].u_head_engine/occupied\[4\]_reg/D

The searches and counts are now trees, the found range is registered with its
front, the window keeps its tail in place of its occupancy, and the settled
test looks for a live slot outside the 26 slots filled last. The engine's
longest path fell from 53 to 31 two-input levels (28 in the frozen engine).
That synthesis then gave 39,159 logic cells at depth 4, over the ceiling, and
the slots lost the flag that held their compare with the bunch after next,
which saved about 350 cells an engine. The bench passed at both depths after
each change.

Open after this record:

- The top's starting utilization is 0.485, above the specification's 0.45 and
  the floorplan check's tolerance of 0.02. The outline is held at its rows,
  which the partitions' positions and the strip's hand-off rest on, and the
  die's locked area leaves room for five more rows at depth 2 and one at
  depth 4, too few to bring it back.
- The bounds of Window and disorder do not limit records of older bunches
  that a partition grants behind a record of a later bunch and ahead of a
  record. They take window positions after earlier closings release them, so
  such a record can lie beyond position 26 and is released as late. No run
  shows this case.
- The ``close_pace`` runs hold every triggered bunch empty. An event with
  records stops its engine's header fetch while it is copied, and the next
  closings can then wait for that engine's refill.
