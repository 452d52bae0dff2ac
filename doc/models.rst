Protocol models
===============

The merge unit's ordering rules and the configuration transfer between the
ring and main domains are checked in Murphi. You run every model with
``make model``. It uses ``rumur`` from the Debian package, compiles each
verifier with ``-O2 -mcx16`` on two threads, and fails when a model finds an
error, when a model runs longer than five minutes, or when a mutation below is
not found. Logs and counterexample traces are written to ``build/model/``.

.. list-table:: Models and runs
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``merge_order.m``
     - 2 buffers of 3 records, 3-slot windows settled at 2 landed slots,
       2 bunches, 4 records
     - 4,294,086
     - 78 s
   * - ``merge_order.m``, two slots
     - 2 buffers of 2 records, 2-slot windows settled at 1, 3 bunches,
       3 records
     - 3,398,311
     - 58 s
   * - ``merge_order.m``, three bunches
     - 2 buffers of 3 records, 3-slot windows settled at 2, 3 bunches,
       3 records
     - 4,427,539
     - 80 s
   * - ``merge_pipeline.m``
     - 2 buffers of 5 words, 2-slot windows settled at 1, 3 bunches,
       3 records of 1 or 2 words
     - 1,541,603
     - 127 s
   * - ``merge_pipeline.m``, three slots
     - 2 buffers of 6 words, 3-slot windows settled at 2, 3 bunches,
       4 records of 1 word
     - 871,983
     - 41 s
   * - ``ring_handshake.m``
     - One segment, 3 configuration values
     - 241
     - below 1 s

The times come from one ``make model`` run on a shared machine, which took
564 s in all.

The window is scaled down with its slack. The Specification's window has 40
slots, and a closing acts on the first 27 from the first live slot. It is
settled at 27 landed headers, which leaves 13 slots of slack. In the models a
closing acts on the first 2 or 1 slots from the first live slot (the found
slots), the window is settled at 2 or 1 landed headers, and one slot is slack.
Both merge models use ``C`` = ``L`` = 1 bunch. A trigger for bunch ``t``
arrives when the counter reaches ``t + L``, so the models also check that no
trigger finds its bunch closed. Extended bunch numbers are small integers
without wrap. The models never hold bunches more than 4 apart, and the
Specification's modulo-2^17 comparison gives the same result as a plain
comparison while the close pointer is less than 65536 bunches behind.

Merge ordering model
--------------------

Records of any bunch arrive in any order into either hit buffer, from the
bunch's own start onward, and also after the bunch has closed. A buffer takes a
record only while it has a free slot, which stands for ``word_hold``. The
header read and its data are separate steps. The counter, closing, head
advance, copy and trailer are separate steps in any interleaving, so every
order in which they can meet is covered. A closing acts on the first slots
from the first live one, as many as the settled count. The head passes released
slots one at a time. The RTL frees every released slot ahead of the first live
one in the same cycle, and that order is among those covered, because a closing
acts from the first live slot wherever the head is. A record counts as recent
until the counter has moved on twice (four cycles).

The model fails when a step meets a state that it does not expect, for example
header data for an address other than the scan address, a copy that reads a
freed or overwritten address, or a trigger for a closed bunch. It checks the
following:

* Every window slot holds the record at its position from the head.
* Every record of a triggered bunch that was in the slots that its closing
  acted on is copied exactly once into that bunch's event, and only such
  records are copied.
* Events come out in increasing bunch order.
* A record is released as late only if it was outside the slots that its
  bunch's closing acted on or arrived after the closing.
* The Merge unit's window rule, in both directions. A record of the closing
  bunch that is not recent, with fewer records (live or released) than the
  settled count between the first live record and itself, is in the slots that
  the closing acts on. A closing acts on no record of its bunch or an older one
  that lies the settled count or more beyond the first live record.
* From every state the close pointer can reach the last bunch (liveness), and
  no state is stuck.

It leaves out the word format, word counts, the event queues and the trigger
store's 512-bunch range. Lost triggers are not modelled. With 3 bunches, 4
records and buffers of 4 records it had explored 27.6 million states at 300 s,
so it runs as the three configurations in the table.

Merge pipeline model
--------------------

One rule is one ``clk`` edge, and every register takes its next value from the
values before the edge. The model holds, for each engine, the hit buffer words
(record and word index), the head, scan, committed and write pointers, the
window table, the header read in flight, the registered ``word_hold`` and the
time since the last record start and commit. Centrally it holds the counter
with its phase, the close pointer, the trigger bits and the copy state.

A header read is issued at one edge and its data lands in its slot at the next,
so one header is fetched every two cycles. After each edge the window's front
is its first live slot, and released slots ahead of it are dropped in the same
edge. The head pointer is taken from the window before the edge, as the start of
the first live record or, when no slot is live, the scan address. A released
record is therefore freed one cycle after the front has passed it, and several
can be freed at once. A closing acts on the first slots from the front, as many
as the settled count. An engine is settled when that many landed headers lie
from the front, or when every record from the head pointer on that is not
recent has landed.

A closing takes one edge, and its condition is taken from the state before that
edge. The RTL registers the same condition one edge earlier from the values
that this edge loads, which gives the same closings. The RTL does not take a
header as the first live slot in the edge in which it lands. That can delay a
closing by a cycle only at a settled count of 1, as in the two-slot size. The
RTL's front also passes a slot that a copy releases one edge later than the
model's, which only frees the hit buffer a cycle later, because no closing
falls in the two cycles after a copy's last release. The copy writes one word per cycle (header, record words, trailer and a pad when
the count is odd) and waits in any cycle in which the event queues have no
space. These are the only stalls. Each writer starts a record of 1 or 2 words
at most every four cycles, only while the registered ``word_hold`` is low, and
``word_hold`` is high while fewer than 3 words are free. A record committed in
the last three cycles is recent.

It checks the following:

* The window holds the right headers at consecutive addresses from the first
  live record. Slot 0 is live, and the last slot ends at the scan address.
* Each copied word is the right word of the right record, and no record is
  copied twice.
* The window rule holds in both directions, as above.
* Events come out in bunch order.
* The writer never overwrites a held word.
* The close pointer can always move on (a closing or the end can be reached
  from every state).

A record arrives at most 3 bunches after its own bunch. The late-release checks
are left to the ordering model. The partitions' pipeline, the 16-word margin of
``word_hold`` and the RTL's holding back of a header read in a cycle in which
the copy reads the same hit buffer are not modelled.

With 3 slots settled at 2, 4 records of 1 or 2 words and 6-word buffers, the
model passed 10.5 million states in about 525 s without finishing. It therefore
runs at 2 slots with records of 1 or 2 words, the smallest size at which a
record can lie behind a full window, and at 3 slots with one-word records. At 2
slots a closing acts on one slot and leaves one slot of slack. A closing then
never releases more than the slack refills, and a miscounted settled check
never lets a bunch close early. At 3 slots a closing can release two, so the
settled count decides closings.

Ring handshake model
--------------------

The model holds the ring side (shift register, shadow register, pending
request, request, acknowledge synchronizer), the main side (request
synchronizer, acknowledge, main configuration) and both resets. Each
synchronizer takes its source's value after an arbitrary delay. ``ring_load``
can come in any state and is ignored while a transfer runs. A ring reset aborts
the transfer, keeps the shadow register and requests again when it ends. A main
reset clears the main side only. When both resets are asserted at once, the
shadow register and the main configuration return to their defaults.

It checks that the shadow register never changes while the main side may copy
it (a torn word), that the main side copies only the requested word, that the
main configuration equals the shadow register whenever both resets have ended
and both sides are idle, and that a transfer can always complete (liveness).

It models one segment, because the segments transfer independently. The status
transfer in the other direction is not modelled.

Decisions
---------

The models take the following readings where the Specification leaves a
choice. Each is a constant in its model, and setting it the other way makes the
model fail with the case named.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - A slot matched for copying stays live until the copy has read its last
       word, so neither the front nor the head passes it.
     - If the front passes it, the head frees its space a cycle later, and the
       copy reads a free address or a record that the writer has overwritten
       (case 1).
   * - Landed headers are counted from the first live slot, and a header in
       flight never counts.
     - This is the Merge unit's rule. Counting from the head pointer, which
       stays on released records for a cycle after the front has passed them,
       or counting the read in flight, lets a bunch close while its record is
       outside the window (cases 2 and 3).
   * - A transfer runs, and ``ring_load`` is ignored, from the accepted
       ``ring_load`` until the ring side sees the acknowledge low. The ring side
       raises a new request only after it sees the acknowledge low.
     - A request raised while the old acknowledge is still high is taken as
       acknowledged at once, and the main side keeps the old word (case 6).
   * - A ring reset lasts until the main side has seen the request low and
       dropped its acknowledge.
     - The minimum of 4 ``ring_clk`` cycles covers this by far while ``clk``
       runs. Without it, a stale acknowledge ends the repeated transfer early
       (case 7).
   * - A main reset lasts until the ring side's acknowledge synchronizer shows
       the cleared acknowledge.
     - This takes up to 3 ``ring_clk`` cycles, longer than the 16 ``clk``
       cycles that the Specification first gave, so its minimum is now 400 ns.
       Without it, the main side can copy a shadow register that is changing
       (case 4).
   * - After a ring reset alone, the ring side requests the transfer again.
     - Without it, a transfer aborted before the copy leaves the main
       configuration stale (case 5).

Testbench cases
---------------

Each counterexample is listed with the model's trace and the sequence to run at
full size. Bunch ``m`` is any bunch after the first BCR. Runs on two threads can
give different traces of the same kind, and the edges given are from one run.

1. Copy overtaken by the head. Trace (pipeline, ``clk`` edges): bunch 0 is
   triggered, a bunch-0 record lands in buffer 1 at edge 4, and bunch 0 closes
   at edge 5 and starts its copy. The front drops the slot in the same edge,
   the head pointer frees its address at edge 6, and the copy reads the free
   address at edge 7. At full size the head frees a released record one cycle
   after the front has passed it, and the copy reads a word per cycle. Run
   full 4-word regions in partition 0 with a trigger in one bunch of four until
   ``word_hold`` throttles partition 0, for at least 4,000 cycles, and compare
   every event word with the reference model.
2. Settled on released slots. Trace (pipeline at three slots): bunch 0 is
   triggered and closes at edge 5, and its copy waits for queue space from edge
   6 to 15 and ends at edge 17, so the close pointer falls behind. Buffer 1
   takes A of bunch 1 at edge 3, B of bunch 0 at edge 7, after bunch 0 has
   closed, and C of bunch 1 at edge 11, and the three fill the window. D of
   bunch 2 is committed at edge 15 and cannot be fetched. Bunch 1 closes at
   edge 18, releases A, counts B late and leaves C, which lies beyond the two
   found slots. The front moves to C while the head pointer is still on A.
   Counted from the head pointer, A, B and C make the window settled, and bunch
   2 closes at edge 19 with D not landed. Counted from the front, only C has
   landed, and the closing waits for D.
3. Header in flight at the closing. Trace (pipeline at three slots): bunches 0
   and 2 are triggered, and bunch 0 closes at edge 5. Its copy waits for queue
   space in most cycles and ends at edge 18. Buffer 0 takes records of bunch
   0 at edges 4 and 8, the first too recent for the closing, then C of bunch 1
   at edge 12, which fills the window, and D of bunch 2 at edge 16. Bunch 1
   closes at edge 19, counts both bunch-0 records late and leaves C beyond the
   found slots. The head pointer frees both records at edge 20, in which D's
   header read is issued. Counted with the read in flight, the window is
   settled, and bunch 2 closes at edge 21 while D is in flight.

   At full size, cases 2 and 3 run as one sequence with ``C`` = 100, or the
   least ``C`` where that is larger, which leaves the partition time to write
   every record before bunch ``m`` closes. Send 14 records of bunch ``m`` in
   partition 0, then 27 records of bunch ``m + 1`` there, so that 40 headers
   fill the window and the last record is committed but not fetched. Send two
   2-word records of bunch ``m - 1`` in partition 1 and trigger ``m - 1`` and
   ``m + 1``, so that the copy of ``m - 1`` delays the closing of ``m`` and
   bunch ``m + 1`` becomes due at once. The closing of ``m`` leaves 26 landed
   headers from the front and 40 from the head pointer, and the last header is
   fetched after it. Event ``m + 1`` must hold all 27 of its records, and the
   late counter must not move. The sequence lies outside the bounds of the
   Specification's Window and disorder, but the window rule holds for any
   traffic.

   The testbench's ``disorder`` run sends 16 records of bunch ``m`` and one
   record R of bunch ``m + 1`` in partition 0 in place of this sequence.
   Partition 0's window then holds at most 19 headers, so the run checks that
   R is found as soon as the front has dropped the released slots, but neither
   count of cases 2 and 3 can reach 27 there.
4. Main reset during the acknowledge. Trace: request, main copy, the ring side
   sees the acknowledge, ``rst_n`` is asserted and released before the ring
   side drops its request, the main side sees the request high again, the ring
   side drops it, sees the cleared acknowledge and accepts the next
   ``ring_load`` while the main side is about to copy. At full size, assert
   ``rst_n`` for its 400 ns minimum starting at each ``clk`` cycle from the main
   side's acknowledge to 400 ns after it, then load a different word at the
   first ``ring_clk`` edge that accepts ``ring_load``. A testbench assertion
   must hold that the shadow register never changes while the main side's
   synchronized request is high and its acknowledge low.
5. Ring reset before the copy. Trace: ``ring_load`` of a new word, then
   ``rst_ring_n`` before the main side copies. Assert ``rst_ring_n`` for 4
   ``ring_clk`` cycles in each ``ring_clk`` cycle of a transfer. When the
   repeated transfer has completed, the main configuration must equal the new
   word.
6. ``ring_load`` during the return to zero. Trace: the ring side drops its
   request, ``ring_load`` comes while the acknowledge is still high, and the
   new request is taken as acknowledged at once. Pulse ``ring_load`` at each
   ``ring_clk`` edge from the request until the acknowledge is seen low. It
   must be ignored, with the ring's contents kept and shifted on.
7. Short ring reset. Trace: the main side has copied, a ring reset ends before
   the main side drops its acknowledge, the repeated request is taken as
   acknowledged by the old acknowledge, and the next ``ring_load`` changes the
   shadow register while the main side is about to copy. This is the run of
   case 5 with the assertion of case 4.

The window rule fixes the outcome of every record except a recent one. A record
with 27 or more records (live or released) ahead of it is never found at its
closing, because the closing acts on the first 27 slots only. It is released as
late when a later bunch closes. A record with fewer ahead of it is found if its
last word was written four or more cycles before the closing. A record written
less than four cycles before its closing is found if its header has landed and
released as late otherwise, so a testbench must accept either outcome for it.
In the sequence of cases 2 and 3 every record is written long before the
closing, so the outcome is fixed.

Mutations
---------

``make model`` also runs each model with one line changed and requires the
error below, so every check is seen to fail. The pipeline model's two counting
mutations run at its three-slot size, because at two slots a miscounted settled
check never lets a bunch close early.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Error found
   * - ordering, pipeline
     - Copied slot released at the closing
     - Copy reads a free hit-buffer address
   * - ordering, pipeline at three slots
     - Landed slots counted from the head
     - Record of the closing bunch outside the window
   * - ordering, pipeline at three slots
     - Header in flight counted as landed
     - Record of the closing bunch outside the window
   * - ordering
     - Closing acts on every fetched slot from the first live one
     - Closing acts on a record beyond the found range
   * - pipeline
     - Closing acts on every fetched slot
     - Closing acts on a record beyond the found range
   * - pipeline
     - Head pointer taken from the scan address while a slot is live
     - Window does not hold consecutive records
   * - pipeline
     - Slot start taken from the head pointer
     - Window does not hold consecutive records
   * - pipeline
     - ``word_hold`` with 1 word of margin
     - Writer overwrites a held word
   * - pipeline
     - Settled only by landed slots
     - Liveness of the close pointer
   * - ring
     - No request after a ring reset
     - Main configuration differs from the shadow register when idle
   * - ring
     - Request before the acknowledge is low
     - Main configuration differs from the shadow register when idle
   * - ring
     - Ring reset shorter than the main side's reaction
     - Shadow register changes while the main side may copy it
   * - ring
     - Main reset shorter than the ring side's reaction
     - Shadow register changes while the main side may copy it
