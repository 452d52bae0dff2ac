Pass-over case
==============

The second design review left one case open: a column whose two slots hold
records of later bunches keeps an older record waiting in the matrix, and the
arbiter cannot see it. The reference model took every offer at the cycle that
the case gave it, as if every column had room, so it counted such a record as
found while the RTL released it as late. The model now samples beat 0 only
where ``col_ready`` is high, with ``QUEUE_DEPTH`` slots per column and the
claim of a record in the receiver as the RTL registers them. Its window is now
16 consecutive records from the head, released ones included, as the head
engine keeps them. The vectors of ``disorder`` and ``wrap`` came out the same
byte for byte.

The new bench run ``pass_over`` holds a record of bunch 190 in the matrix at
cycle 404 of the case, while the other 11 columns of each partition hold 22
records of bunches 191 to 198. Partition 2 also has one more record older than
199 waiting behind each of those columns. The figures below are from the model
and agree with the RTL's events, late flags and status counters
(``tb/run_bench.sh pass_over``, ``BENCH PASS``).

.. list-table:: Record of bunch 190 in column 0 of each partition
   :header-rows: 1

   * - Partition
     - Its column holds
     - Sampled at
     - Later records ahead
     - Old model
     - Model and RTL
   * - 0
     - one record of 199
     - 404
     - 1
     - found
     - found
   * - 1
     - two records of 199
     - 492
     - 23
     - found
     - late
   * - 2
     - two records of 199, 11 older records waiting elsewhere
     - 536
     - 34
     - found
     - late

In partition 1 the older record of 199 is granted at cycle 490, the held
record is sampled at 492 and granted at 494, right after it.

The first version of the case spread partition 2's extra records over bunches
191 to 198. The RTL then counted three late records against the model's two::

   ERROR [cycle 6252] pass_over final status: top status 03000003 (events 3, lost 0, late 3), expected 03000002

A record of bunch 194 lay 14 records behind the first live one when 194 closed,
where the window may or may not hold it (Interface, Outcomes where requests
meet). The extra records are now of bunches 195 to 198, so every bunch leaves
in one run and no record of a closing bunch lies 13 to 15 records behind the
first live one.

Bad input
---------

Vectors written by a copy of the model with ``QUEUE_DEPTH`` 3, which gives the
held records a free slot, fail on the unchanged RTL::

   ERROR [cycle 3337] event 190 has 1 records, expected 3
   ERROR [cycle 3337] event 190 misses the record of column 12 row 73, written to its hit buffer at cycle 3236
   ERROR [cycle 3337] event 190 misses the record of column 24 row 41, written to its hit buffer at cycle 3280
   ERROR [cycle 3414] event 199 late flag 1, expected 0

Arbiter changes tried in the model
----------------------------------

Two changes to the arbiter were tried in a scratch copy of the model on the
same case and not kept. Neither is in the RTL.

.. list-table::
   :header-rows: 1

   * - Arbiter
     - Later records ahead (partitions 0, 1, 2)
     - Late records
   * - As built
     - 1, 23, 34
     - 2 (the held records)
   * - A full column granted after 0, 1, 2, 3, 4 or 6 passes, never two such
       grants in a row
     - 1, 20 to 21, 20 to 24
     - 2 or 3
   * - A waiting tag on the bus makes room in its column
     - 1, 2, 2
     - 27

Counting passes gains little because every column of the case is full. Making
room sends a record of bunch 199 ahead of 22 older ones, and that record holds
the head of the window until 199 closes, so records of 193 to 199 fall out of
the window. The limit therefore stays with the matrix (Specification,
Pass-over limit).

Not checked
-----------

The bench's own record sources (``workload``, ``least_c``, ``backlog``) are not
held to the matrix delivery order. The 26 BX and 13-record bounds of the
window were kept as they stand and not derived again. The new run has not been
simulated on gate-level netlists.
