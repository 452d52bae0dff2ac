Protocol models
===============

The merge unit's ordering rules and the configuration transfer between the
ring and main domains are checked in Murphi before their RTL is written. You run
every model with ``make model``. It uses ``rumur`` from the Debian package,
compiles each verifier with ``-O2 -mcx16`` on two threads, and fails when a
model finds an error, a model runs longer than five minutes, or a mutation
below is not found. Logs and counterexample traces are written to
``build/model/``.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - What it checks
     - Size
     - States
     - Time
   * - ``merge_order.m``
     - Merge ordering rules as atomic steps
     - 2 buffers of 3 records, 2-slot windows, 3 bunches, 4 records
     - 2,009,427
     - 42 s
   * - ``merge_order.m``, wide
     - The same
     - 2 buffers of 4 records, 3-slot windows, 3 bunches, 4 records
     - 2,469,630
     - 57 s
   * - ``merge_pipeline.m``
     - Merge pipeline cycle by cycle
     - 2 buffers of 5 words, 2-slot windows, 3 bunches, 3 records of 1 or 2
       words
     - 1,872,260
     - 133 s
   * - ``ring_handshake.m``
     - Configuration transfer from ring to main with both resets
     - One segment, 3 configuration values
     - 241
     - below 1 s

Both merge models use ``C`` = ``L`` = 1 bunch. A trigger for bunch ``t``
arrives when the counter reaches ``t + L``, so the models also check that no
trigger finds its bunch closed. Extended bunch numbers are small integers without wrap. The
models never hold bunches more than 4 apart, and the specification's
modulo-2^17 comparison gives the same result as a plain comparison while the
close pointer is less than 65536 bunches behind.

Merge ordering model
--------------------

Records of any bunch arrive in any order into either hit buffer, from the
bunch's own start onward, and also after the bunch has closed. A buffer takes a
record only while it has a free slot, which stands for ``word_hold``. The head
engine issues a header read and takes its data as two separate steps. The
counter moves on, closing, head advance, copy and trailer are separate steps in
any interleaving, so every order in which they can meet is covered.

The model fails when a step meets a state that it does not expect, for
example header data for an address other than the scan address, a copy that
reads a freed or overwritten address, or a trigger for a closed bunch. It
checks the following:

* Every window slot holds the record at its position from the head.
* Every record of a triggered bunch that was in its window when the bunch
  closed is copied exactly once into that bunch's event, and only such records
  are copied.
* Events come out in increasing bunch order.
* A record is released as late only if it was outside the window when its bunch
  closed or arrived after the closing.
* A record of the closing bunch that has fewer than ``SLOTS`` records between
  the oldest record still held in its buffer and itself is in the window.
* From every state the close pointer can reach the last bunch (liveness), and
  no state is stuck.

It leaves out the word format, word counts, the event queues and the trigger
store's 512-bunch range. Lost triggers are not modelled.

Merge pipeline model
--------------------

One rule is one ``clk`` edge, and every register takes its next value from the
values before the edge. The model holds, for each engine, the hit buffer words
(record and word index), the head, scan, committed and write pointers, the
window table, the header read in flight and the registered ``word_hold``, and
centrally the counter with its phase, the close pointer, the trigger bits and
the copy state. A header read is issued at one edge and its data is taken at
the next, so one header is fetched every two cycles. The head passes one
released slot per cycle. A closing takes one edge. The copy writes one word per
cycle (header, record words, trailer and a pad when the count is odd) and waits
in any cycle in which the event queues have no space. These are the only stalls.
Each cycle, each writer can start a record of 1 or 2 words, and the writer
starts a record only while the registered ``word_hold`` is low. Here
``word_hold`` is high while fewer than 3 words are free.

It checks that each slot holds the right header at consecutive addresses from
the head, that each copied word is the right word of the right record, that no
record is copied twice, that records of the closing bunch near the head are in
the window, that events come out in bunch order, that the writer never
overwrites a held word, and that the close pointer can always move on (a
closing or the end can be reached from every state).

A record arrives at most 3 bunches after its own bunch. The late-release
checks are left to the ordering model, and the partitions' own pipeline and the
16-word margin of ``word_hold`` are not modelled. With 3 slots, 4 records and
6-word buffers, the model had explored 12 million states and was still running
after 330 s, so it was cut to 2 slots and 3 records, the smallest size at which
a record can lie behind a full window.

Ring handshake model
--------------------

The model holds the ring side (shift register, shadow register, pending
request, request, acknowledge synchronizer), the main side (request
synchronizer, acknowledge, main configuration) and both resets. Each
synchronizer takes its source's value after an arbitrary delay. ``ring_load``
can come in any state and is ignored while a transfer runs. A ring reset
aborts the transfer, keeps the shadow register, and requests again when it
ends. A main reset clears the main side only. When both resets are asserted at
once, the shadow register and the main configuration return to their defaults.

It checks that the shadow register never changes while the main side may copy
it (a torn word), that the main side copies only the word that was requested,
that the main configuration equals the shadow register whenever both resets
have ended and both sides are idle, and that a transfer can always complete
(liveness).

It models one segment, because the segments transfer independently. The status
transfer in the other direction is not modelled.

Decisions
---------

The models take the following readings where the specification leaves a
choice. Each is a constant in its model. Setting it the other way makes the
model fail with the trace given under Testbench cases.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - A slot matched for copying stays live until the copy has read its last
       word, so the head does not pass it.
     - If the head passes it, the hit buffer's space is free and the writer can
       overwrite the record before the copy reads it (case 1).
   * - An engine is settled only if its head slot is live or its window is
       empty, as well as the window being full or the scan address at the
       committed pointer.
     - A window full of slots released by the previous closing would otherwise
       count as settled, and a record just behind them is released as late
       (case 2).
   * - A record is found at its closing when fewer than 16 records of any
       bunch lie between the oldest record still held in its buffer and
       itself. Released records behind a live head count.
     - The Merge unit's window sentence counts only records of later bunches.
       Records of the same bunch also take slots (case 3).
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
     - This takes up to 3 ``ring_clk`` cycles, more than the specification's 16
       ``clk`` cycles. Without it, the main side can copy a shadow register
       that is changing (case 4).
   * - After a ring reset alone, the ring side requests the transfer again.
     - Without it, a transfer aborted before the copy leaves the main
       configuration stale (case 5).

Testbench cases
---------------

Each counterexample is listed with the model's trace and the sequence to run at
full size. Bunch ``m`` is any bunch after the first BCR.

1. Copy overtaken by the head. Trace: bunch 1 is triggered, a bunch-1 record is
   at the head of hit buffer 0, bunches 0 and 1 close, the head passes the
   copied slot and frees its address before the copy reads it. At full size,
   the head passes a slot per cycle and the copy reads one word per cycle. Run
   full 4-word regions in partition 0 with a trigger in one bunch of four until
   ``word_hold`` throttles partition 0, for at least 4,000 cycles, and compare
   every event word with the reference model.
2. Settled on released slots. Trace (pipeline, ``clk`` edges): bunch-0 records
   are written into buffer 1 at edges 1 and 3 and both are in the window by
   edge 5. Bunch 0 closes at edge 6 while a bunch-1 record is committed, and
   bunch 1 closes at edge 7 with the window still full of released slots. At full size, use ``C`` = 64. Send 16
   records of bunch ``m`` in partition 0, then one record of bunch ``m + 1``
   there. Send two 2-word records of bunch ``m - 1`` in partition 1 and
   trigger ``m - 1`` and ``m + 1``, so that the copy of ``m - 1`` delays
   closing ``m`` and bunch ``m + 1`` closes in the next cycle. Event ``m + 1``
   must hold the record, and the late counter must not move.
3. Window full of one bunch. Trace: three bunch-0 records in buffer 0 with a
   2-slot window, and the third is outside the window at the closing. At full
   size, send 17 records of bunch ``m`` in partition 0 and trigger ``m``. Event
   ``m`` holds 16 of them, and the 17th is released as late at the closing of
   ``m + 1``, with the late flag in the next trailer.
4. Main reset during the acknowledge. Trace: request, main copy, the ring side
   sees the acknowledge, ``rst_n`` is asserted and released before the ring
   side drops its request, the main side sees the request high again, the ring
   side drops it, sees the cleared acknowledge and accepts the next
   ``ring_load`` while the main side is about to copy. At full size, assert
   ``rst_n`` for 16 ``clk`` cycles starting at each ``clk`` cycle from the main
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
   request, ``ring_load`` comes while the acknowledge is still high, and the new
   request is taken as acknowledged at once. Pulse ``ring_load`` at each
   ``ring_clk`` edge from the request to the acknowledge seen low. It must be
   ignored, with the ring's contents kept and shifted on.
7. Short ring reset. Trace: the main side has copied, a ring reset ends before
   the main side drops its acknowledge, the repeated request is taken as
   acknowledged by the old acknowledge, and the next ``ring_load`` changes the
   shadow register while the main side is about to copy. This is the run of
   case 5 with the assertion of case 4.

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
     - Settled with a released head slot
     - Record of the closing bunch outside the window
   * - ordering
     - Window rule counting only later bunches
     - Record of the closing bunch outside the window
   * - pipeline
     - Scan address moved by one word per header
     - Header read returns a payload word
   * - pipeline
     - ``word_hold`` with 1 word of margin
     - Writer overwrites a held word
   * - pipeline
     - Settled only at the committed pointer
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
