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
     - 4,421,850
     - 76 s
   * - ``merge_order.m``, two slots
     - 2 buffers of 2 records, 2-slot windows settled at 1, 3 bunches,
       3 records
     - 3,654,841
     - 57 s
   * - ``merge_order.m``, three bunches
     - 2 buffers of 3 records, 3-slot windows settled at 2, 3 bunches,
       3 records
     - 4,463,597
     - 77 s
   * - ``merge_pipeline.m``
     - 2 buffers of 5 words, 2-slot windows settled at 1, 3 bunches,
       3 records of 1 or 2 words
     - 1,595,026
     - 119 s
   * - ``ring_handshake.m``
     - One segment, 3 configuration values
     - 241
     - below 1 s

The window is scaled down with its slack. The Specification's 16 slots settle
at 13 landed headers, and the models' 3 or 2 slots settle at 2 or 1. Both merge
models use ``C`` = ``L`` = 1 bunch. A trigger for bunch ``t`` arrives when the
counter reaches ``t + L``, so the models also check that no trigger finds its
bunch closed. Extended bunch numbers are small integers without wrap. The
models never hold bunches more than 4 apart, and the Specification's
modulo-2^17 comparison gives the same result as a plain comparison while the
close pointer is less than 65536 bunches behind.

Merge ordering model
--------------------

Records of any bunch arrive in any order into either hit buffer, from the
bunch's own start onward, and also after the bunch has closed. A buffer takes a
record only while it has a free slot, which stands for ``word_hold``. The
header read and its data are separate steps. The counter, closing, head
advance, copy and trailer are separate steps in any interleaving, so every
order in which they can meet is covered. A record counts as recent until the
counter has moved on twice (four cycles).

The model fails when a step meets a state that it does not expect, for example
header data for an address other than the scan address, a copy that reads a
freed or overwritten address, or a trigger for a closed bunch. It checks the
following:

* Every window slot holds the record at its position from the head.
* Every record of a triggered bunch that was in its window when the bunch
  closed is copied exactly once into that bunch's event, and only such records
  are copied.
* Events come out in increasing bunch order.
* A record is released as late only if it was outside the window when its bunch
  closed or arrived after the closing.
* The Merge unit's window rule: a record of the closing bunch that is not
  recent, with fewer records (live or released) than the settled count between
  the first live record and itself, is in the window.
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
so one header is fetched every two cycles. The head passes one released slot
per cycle. A closing takes one edge, and its condition is taken from the state
before that edge. The RTL registers the same condition one edge earlier from
the values that this edge loads, which gives the same closings. The copy writes
one word per cycle (header, record words, trailer and a pad when the count is
odd) and waits in any cycle in which the event queues have no space. These are
the only stalls. Each writer starts a record of 1 or 2 words at most every four
cycles, only while the registered ``word_hold`` is low, and ``word_hold`` is
high while fewer than 3 words are free. A record committed in the last three
cycles is recent.

It checks the following:

* Each slot holds the right header at consecutive addresses from the head.
* Each copied word is the right word of the right record, and no record is
  copied twice.
* The window rule holds as above.
* Events come out in bunch order.
* The writer never overwrites a held word.
* The close pointer can always move on (a closing or the end can be reached
  from every state).

A record arrives at most 3 bunches after its own bunch. The late-release checks
are left to the ordering model, and the partitions' pipeline and the 16-word
margin of ``word_hold`` are not modelled. With 3 slots, 4 records and 6-word
buffers it had explored 9.3 million states at 300 s with 1.4 million still
queued, so it was cut to 2 slots and 3 records, the smallest size at which a
record can lie behind a full window.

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
       word, so the head does not pass it.
     - If the head passes it, the hit buffer's space is free and the writer can
       overwrite the record before the copy reads it (case 1).
   * - Landed headers are counted from the first live slot, and a header in
       flight never counts.
     - This is the Merge unit's rule. Counting from the head, or counting the
       read in flight, lets a bunch close while its record is outside the
       window (cases 2 and 3).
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

1. Copy overtaken by the head. Trace: bunch 1 is triggered, a bunch-1 record
   lands at the head of buffer 1, bunch 1 closes and its copy starts, the head
   passes the slot and frees its address, and the copy then reads the free
   address. At full size the head passes a slot per cycle and the copy reads a
   word per cycle. Run full 4-word regions in partition 0 with a trigger in one
   bunch of four until ``word_hold`` throttles partition 0, for at least 4,000
   cycles, and compare every event word with the reference model.
2. Settled on released slots. Trace (pipeline, ``clk`` edges): bunch 0 is
   triggered and closes at edge 5, and its copy waits for queue space from edge
   6 to 11 and ends at edge 13, so the close pointer falls behind. A bunch-1
   record A is committed at edge 3, a bunch-0 record B at edge 7 and a bunch-2
   record C at edge 11, all in buffer 0. Bunch 1 closes at edge 14 and releases
   A and B. Bunch 2 closes at edge 15 while the window still holds only the
   released A and B, so C is counted late.
3. Header in flight at the closing. Trace: the same up to edge 14. The head
   passes A and B at edges 15 and 16, C's header read is issued at edge 16, and
   bunch 2 closes at edge 17 with C in flight.

   At full size, cases 2 and 3 run as one sequence with ``C`` = 64. Send 16
   records of bunch ``m`` in partition 0, then one record R of bunch ``m + 1``
   there, so that R lies behind a full window. Send two 2-word records of bunch
   ``m - 1`` in partition 1 and trigger ``m - 1`` and ``m + 1``, so that the
   copy of ``m - 1`` delays the closing of ``m`` and bunch ``m + 1`` becomes
   due at once. Event ``m + 1`` must hold R, and the late counter must not
   move.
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

The window rule gives a bound, not an exact outcome. A record beyond it is found
only if its header has landed when its bunch closes. In the sequence of cases 2
and 3 every header has landed long before the closing, so the outcome is fixed.
Where it is not, a testbench must accept either outcome.

Mutations
---------

``make model`` also runs each model with one line changed and requires the
error below, so every check is seen to fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Error found
   * - ordering, pipeline
     - Copied slot released at the closing
     - Copy reads a free hit-buffer address
   * - ordering, pipeline
     - Landed slots counted from the head
     - Record of the closing bunch outside the window
   * - ordering, pipeline
     - Header in flight counted as landed
     - Record of the closing bunch outside the window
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
