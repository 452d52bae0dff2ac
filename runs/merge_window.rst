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

Layout
------

Both tops were laid out again on the partitions' recorded views (partition run
10 at depth 2 and run 3 at depth 4, each rebuilt on this machine with its
recorded figures and recorded again with the capture mode). The top runs and
what stopped them:

.. list-table::
   :header-rows: 1

   * - Top run (commit)
     - Depth 2
     - Depth 4
   * - 36 and 9 (``779df42``)
     - global placement's spare step stopped: an event-queue register left
       over a hit buffer (1174.2, 239.6 um) had no anchor within reach
     - placement repair at -21.2 ns on the engines' occupancy registers,
       stopped
   * - 37 and 10 (``87d4d93``)
     - 38,852 logic cells; stopped for the change below
     - 39,159 logic cells, over the ceiling of 39,000; stopped
   * - 38 and 11 (``d080575``)
     - stopped for the spare-cell change below
     - spare step stopped on a head-engine register in the 60 um channel
       between ``u_event_queue_1`` and ``u_hit_buffer_2`` (4471.5, 250.4 um)
   * - 39 (``f254100``)
     - placement -3.04 ns at ``found_range`` registers, from the copy's
       event-queue space test through a copied slot's release; stopped
     -
   * - 40 and 12 (``386e383``)
     - placement -0.051 ns, clock tree +0.165 ns setup and +0.050 ns hold;
       global routing ends with 26,062 overflows (GRT-0116)
     - placement +0.228 ns, clock tree +0.203 ns and +0.051 ns; global
       routing ends with 48,877 overflows (GRT-0116)

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            412121        199569           48.42%             6 /  1 / 7949
   met2            430795        195959           45.49%             2 /  4 / 13362
   met3            462642        163437           35.33%             5 /  1 / 2729
   met4            293518         47725           16.26%             2 /  2 / 1736
   met5             82417         16751           20.32%             2 /  0 / 286
   Total          1681493        623441           37.08%            17 /  8 / 26062
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow of depth-2 run 40 lies around the event queues and the pocket
above the serializer (the most crowded 200 x 100 um tiles of the congestion
report are at x 2200 to 2600 um and 3800 to 4200 um, y 100 to 700 um), where
the head engines' nets to the central merge logic pass the event-queue SRAMs.
The global placement of run 40 inflated the cell area by 80% for routability
and pulled every engine towards the merge logic in the pocket beside the
serializer, away from its hit buffer. Cells of run 40's clock-tree database, by
400 x 200 um tile:

.. list-table::
   :header-rows: 1

   * - Engine
     - Its hit buffer (x, um)
     - Where most of its cells lie
   * - 0
     - 401 to 1084
     - x 1600 to 3200, y 0 to 400, the band under the SRAM row
   * - 1
     - 1144 to 1827
     - x 1200 to 3200, y 400 to 800, the band above the SRAM row
   * - 2
     - 4513 to 5196
     - x 3200 to 4800, y 0 to 400
   * - 3
     - 5256 to 5939
     - x 3200 to 5200, y 400 to 800

The bands above and below the SRAM row are 112.84 and 107.1 um tall, sized
with the top's own cells of 193,000 um2 for the frozen engines, and the top now
holds 337,000 um2. Each engine fills a band across an event queue's column,
where its own nets, its nets to its hit buffer and those to the merge logic
meet, while the SRAMs and partitions around the bands block met1 to met4. No change to
the floorplan or the placement has been tried yet.

Open after this record:

- Neither top routes. The head engines need room that the floorplan gives
  them near their hit buffers and the merge, or fewer cells.
- The top's two scan chains hold 3,776 and 3,775 flops on run 40's placement
  (floorplan check) against the partitions' 2,177, 73% over the shortest,
  where the project allows 10%. ``make scan-check`` was not run, since no top
  reached GDS. Evening the chains out takes more top chains, and so more scan
  ports.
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

Released records
----------------

A new case of ``window_bound`` (case E) sends, in partition 0, two records of
bunch 21 in ``n+43``, 13 of bunch 19 from ``n+48`` and 13 of bunch 20 from
``n+50``, and triggers bunch 20. On the engines above it failed at both
depths:

.. code-block:: text

   ERROR [cycle 20221] event 20 has 12 records, expected 13
   ERROR [cycle 20221] event 20 misses the record of column 1 row 1, written to its hit buffer at cycle 20160
   ERROR [cycle 22916] window_bound case E: 1 late records and 0 lost triggers, expected 0 and 0

At bunch 20's closing the first live record is the first of bunch 21. Bunch
19's closing had released its 13 records, but they kept their slots, so the
last bunch-20 record lay at position 27, one beyond the closing's range. The
derivation of the 27 positions counts only the live records ahead of a record.
Records of older bunches granted behind a later record are not bounded by it:
their number is limited only by what the partition grants and holds in the 26
BX after the later record, so covering them would take a window of about
``12 x QUEUE_DEPTH + 27`` positions, 51 at depth 2 and 75 at depth 4.

The engine now keeps released records out of the window positions. A closing
or copy that releases a record behind a live one leaves a hole, and the
closings stop until the engine has read the records ahead of the hole again
from the hit buffer and stored them just before the next live record. The
walk over the window takes one cycle a slot and the reads two cycles a record.
To keep the engines' size down, a slot keeps 9 bits of its bunch, and a header
more than 512 bunches ahead of the close pointer waits for the close pointer
(Specification, Head engine).

.. list-table:: One head engine, standalone synthesis with the flow's ABC area script
   :header-rows: 1

   * - Engine
     - Cells
     - Area
   * - Commit ``1668b9e`` (17-bit slots, holes take positions)
     - 7,442
     - 61,368 um2
   * - This change
     - 7,565
     - 56,927 um2

With a scratch counter in a copy of the engine, depth 2: ``workload`` and
``close_pace`` needed no move, ``disorder`` four, ``wrap`` one and
``window_bound`` seven. Every run of ``tb/run_bench.sh`` passes at both depths
with unchanged figures (cycles per record 4.000, backlog 355 and 356 bunches,
peak 197 and 188 words), and case E holds all 13 records. At depth 2 the full
queues of columns 0 and 1 take their bunch-20 records only in ``n+95`` and
``n+99``, so the last one comes 28 BX after the first bunch-21 record, 2 BX
past the delivery bound if that is counted at the port.

Not covered by any run:

- The wait for a far header is simulated only in ``far_header``, which
  counts the far headers from the ports, since the sign-off bench may not read
  inside the top. It showed that an engine with few records held the closings
  for each read of a far header once it came near, so that the close pointer
  kept falling behind under light traffic. An engine now also counts as
  settled while its last header lies more than 256 bunches ahead of the close
  pointer, and the run's largest backlog fell from 1,248 to 1,150 bunches.
- The cost of moves at the full partition rate with records out of bunch
  order was not measured beyond the runs above.

Records out of bunch order
--------------------------

Two testbench runs send records that leave a partition behind a record of a
later bunch, within every bound of Window and disorder. ``disorder_pairs``
gives each partition a record of bunch ``b + 1`` at the start of that bunch
and one of bunch ``b`` eight cycles later, at half the partition rate.
``disorder_random`` offers one record every four cycles with beat 0 at a
random cycle up to 14 cycles into its bunch, on four seeds, without and with
4% of the bunches triggered (``tb/README.rst``). Both failed at both depths on
the engine above (depth 2 shown):

.. code-block:: text

   FIGURE disorder_pairs_cycles_per_record 26.087
   FIGURE disorder_pairs_wait_bx 495
   FIGURE disorder_pairs_first_event_late 2005
   FIGURE disorder_pairs_lost_triggers 49
   ERROR [cycle 4625] disorder_pairs pairs: col_ready holds the record of bunch 770 on column 45 beyond 8 BX

Every record of bunch ``b`` lay behind a live record of bunch ``b + 1``, so
its closing left a hole, and each hole stopped the closings for a walk over
the occupied slots and the reads of the records ahead of it. Four engines
took turns, so the close pointer fell behind, the hit buffers filled and
``word_hold`` held the partitions to one record in about 25 cycles.

The engine now never moves a record. A closing acts on the first 27 live slots
from the front together with the holes among them, which closings and copies
leave only inside that range. The engine counts its live slots and keeps the
range end, the first live slot beyond the range, and each released record moves
the range end on by one slot. It is settled when at least 27 live landed
headers are left after the closing (Specification, Head engine).

Two forms were laid out before this one and dropped at placement (setup at
ss, estimated wires, worst endpoint):

.. list-table::
   :header-rows: 1

   * - Form
     - Depth 2
     - Depth 4
   * - Older and current counts registered from the next state
     - not read
     - -6.54 ns, ``current_count[2]_reg`` of engine 0 (copy release, live
       count, next range end, 40-bit count)
   * - Range registered from the next live count
     - -3.48 ns, ``found_range[16]_reg`` of engine 0
     - -3.04 ns, ``found_range[11]_reg`` of engine 2 (40-bit count, 6.5 ns,
       then live count, subtraction from the tail and range compare)
   * - Range end moved on by the release count (this change)
     - see ``runs/quokka_eoc/released_records.rst``
     - see ``runs/quokka_eoc_d4`` records

.. list-table:: ``tb/run_bench.sh``, before and after
   :header-rows: 1

   * - Run
     - Engine with moves
     - This change
   * - ``disorder_pairs``, depth 2
     - 25.3 to 26.1 cycles per record, 49 of 58 triggers lost
     - 8.011 cycles per record, 5 BX longest wait, pass
   * - ``disorder_pairs``, depth 4
     - 23.4 to 23.6 cycles per record, 48 of 57 triggers lost
     - 8.011, 5 BX, pass
   * - ``disorder_random``, depth 2
     - 7 of 8 passes fail, up to 9.9 cycles per record
     - 4.010 cycles per record, 7 BX, no lost trigger or late record; the 4
       triggered passes fail with one to three events 1 to 3 cycles beyond
       the isolated delay
   * - ``disorder_random``, depth 4
     - 8 of 8 passes fail, up to 10.5 cycles per record
     - as at depth 2; 3 triggered passes fail the same way
   * - Every other run, both depths
     - pass
     - pass, same figures (backlog 355 and 356 bunches, ``close_pace``
       isolated delay 14 cycles)

A scratch copy of the engine checked in simulation, in every cycle, the live
count against the live bits, 27 (or every) live slot inside the range, every
hole inside it, and the range end against the live slots beyond the range. Ten
runs at depth 2 showed no mismatch and no full window with fewer than 27 live
records. A probe of the merge's closing decision in that copy found no cycle of
``disorder_random`` in which a bunch was due, no copy ran and an engine was not
settled, so the late events of its triggered passes wait for the copies of
earlier events, not for the engines.

Standalone synthesis of one engine (Yosys with the ss Liberty, no clock
gating) went from 5,569 cells and 61,219 um2 (moves) to 5,074 cells and
56,332 um2 for the form with counts taken from the registers; the final form
was not synthesized on its own.

Not covered:

- An engine with more than 13 holes holds fewer than 27 live headers when its
  window is full. It then counts as settled so that the closings go on, and a
  due record beyond its window is released late. No run reaches that state
  (the scratch checks saw none), and the bounds of Window and disorder do not
  rule it out.
- ``disorder_random``'s triggered passes still fail on the events after a
  copy. Its check takes the isolated delay for every event.

Records of older bunches behind one live record
-----------------------------------------------

``older_flood`` sends partition 0 a record of bunch 30 in the first cycle of
that bunch and, within the next seven cycles, 2 records of bunch 27, 13 each of
bunches 28 and 29 and the other 12 of bunch 30, inside every bound of Window
and disorder (``tb/README.rst``). On the engine above it failed at both depths:

.. code-block:: text

   FIGURE older_flood_event_records 12 FIGURE older_flood_late_records 1
   ERROR [cycle 3114] event 30 has 12 records, expected 13
   ERROR [cycle 3114] event 30 misses the record of column 4 row 3, written to its hit buffer at cycle 2964
   ERROR [cycle 3117] event 40 late flag 1, expected 0

The 28 older records lay behind the live first record of bunch 30, and each
kept its slot after its closing until the front passed it. The window was full
with 12 live records, the last bunch-30 header could not be fetched, and the
full window counted as settled, so bunch 30 closed without it.

A landing header now goes into slot 0, and every slot up to the lowest one
without a live record moves up by one. That slot, empty or released, is taken
over, so a released record costs no room and the window holds up to 40 live
records. The slots keep buffer order with the oldest record highest. The found
range is every slot from a registered start upwards: a landing moves the start
up by one, each released record moves it down by one, and it is 0 while 27 or
fewer records are live. The settled test lost its full-window term, and the
copy's slot is tracked inside the engine.

.. list-table:: ``tb/run_bench.sh`` on the engine of commit ``5e1d8de`` and on this change
   :header-rows: 1

   * - Run
     - Before
     - This change
   * - ``older_flood``, depths 2 and 4
     - 12 of 13 records in event 30, one late record
     - 13 of 13, no late record, pass
   * - ``disorder_random``, depth 2
     - 4 triggered passes fail, events 15 and 17 cycles after their closing
       against 14
     - the same events and cycles
   * - ``disorder_random``, depth 4
     - 3 triggered passes fail
     - the same
   * - Every other run, both depths
     - pass
     - pass, same figures (``disorder_pairs`` 8.011 cycles per record,
       backlog 355 bunches, ``close_pace`` isolated delay 14 cycles)

One engine was synthesized on its own with Yosys (flattened, the ss Liberty,
no clock gating) and timed in OpenROAD at ss after ``repair_design`` and
``repair_timing``, with met2 wire resistance and no placement and 2 ns on its
ports. This is a comparison of the two forms, not a figure of the top.

.. list-table:: One engine alone
   :header-rows: 1

   * - Engine
     - Cells
     - Worst setup slack
     - Worst path
   * - Commit ``5e1d8de``
     - 5,130
     - -1.91 ns
     - live count, range end, range compare
   * - This change
     - 4,655
     - -0.67 ns
     - ``found_range`` to the 40-bit count (5.7 ns), the start compare and
       ``found_range``

Not covered: no formal check of the slot moves was run. The testbench's
reference model compares every event word, and ``older_flood``,
``window_bound``, ``copy_refill``, ``disorder_pairs`` and ``disorder_random``
exercise the landings next to released slots.
