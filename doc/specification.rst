Quokka-EOC specification
========================

Quokka-EOC is the end-of-column strip of the pixel tracking chip. It takes
region records from the 48 region-columns of the pixel matrix, compresses them,
holds them for the trigger latency and sends the triggered bunches over four
16-bit lanes to the serializer macro. It is built in sky130hd at 80.16 MHz
(12.475 ns) as two levels: the top ``quokka_eoc`` and four copies of the
hardened partition ``colgroup`` (``u_colgroup_0`` to ``u_colgroup_3``, left to
right). Every port and register that you can observe is listed in the
Interface document. The strip is built at a queue depth of 2 and of 4 from the
same source, and the two differ only as given in Depth-4 derivative below.

A bunch crossing (BX) lasts two ``clk`` cycles. Bit numbering is little-endian
throughout, and a field ``[a:b]`` of a word has its least significant bit at
``b``.

Data flow
---------

1. A region record crosses the column bus in two beats of 48 bits. The column
   receiver of its partition samples both beats.
2. The record waits in its column queue (``QUEUE_DEPTH`` slots).
3. The column arbiter grants one record every four cycles, the oldest one held
   in any slot of the partition.
4. The tree encoder turns the hit map into a binary-tree code and compacts the
   ToT values of the hit pixels.
5. The record packer assembles the whole record as 2 to 4 words, and the word
   sender sends them one per cycle to the top.
6. At the top, the hit-buffer writer of the partition stamps the partition
   index and the extended bunch number into the header and writes every word
   into the partition's 512x32 hit buffer.
7. The merge unit closes each bunch a fixed delay after it. A triggered bunch
   becomes one event, copied one word per cycle into the two event queues. The
   records of a bunch that was not triggered are released.
8. The lane framer reads both event queues in step and sends one 64-bit frame
   per cycle on the four lanes to the serializer macro.

Region record
-------------

A region is 4x4 pixels. Pixel ``p`` (0 to 15) has hit-map bit ``p`` and ToT
value ``tot[p]`` (4 bits). The column bus carries a record in two beats:

.. list-table:: Column-bus beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [8:0]
     - bunch tag
   * - 0
     - [15:9]
     - row address (0 to 127)
   * - 0
     - [31:16]
     - hit map
   * - 0
     - [47:32]
     - ``tot[0]`` to ``tot[3]``, ``tot[p]`` in bits ``[35+4p:32+4p]``
   * - 1
     - [47:0]
     - ``tot[4]`` to ``tot[15]``, ``tot[p]`` in bits ``[4p-13:4p-16]``

``col_valid[c]`` is high in the cycle of beat 0 only. Beat 1 follows in the
next cycle without a handshake, and ``col_valid[c]`` in that cycle is ignored.
Beat 0 is accepted only in a cycle in which ``col_ready[c]`` is high. The
earliest next beat 0 of the same column is two cycles after the previous one.
ToT values of pixels without a hit are ignored.

Word format
-----------

The packer writes each record as whole 32-bit words: a header word, then the
payload. The payload is the tree code followed directly by the ToT values of the
hit pixels in increasing pixel order, each 4 bits, packed from bit 0 of the
first payload word upwards with no gap. The last payload word is padded with
zeros. A record therefore has ``1 + ceil((T + 4H) / 32)`` words, where ``T`` is
the tree-code length and ``H`` the number of hits. It has 2 to 4 words.

.. list-table:: Record header word
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - [8:0]
     - bunch tag
     - partition
   * - [15:9]
     - row address
     - partition
   * - [19:16]
     - region-column within the partition (0 to 11)
     - partition
   * - [21:20]
     - partition index (0 to 3); zero as the partition sends it
     - hit-buffer writer
   * - [23:22]
     - word count less one (1 to 3)
     - partition
   * - [31:24]
     - bunch extension, bits [16:9] of the extended bunch number; zero as the
       partition sends it
     - hit-buffer writer

Tree code
~~~~~~~~~

The hit map is split into halves recursively: the root covers pixels 0 to 15,
level 1 has the nodes 0-7 and 8-15, level 2 the nodes of four pixels and level 3
the pixel pairs. Every non-empty node emits two bits, the first for its lower
half and the second for its upper half, each 1 when that half holds a hit. The
code lists the root, then the non-empty level-1 nodes, then the non-empty
level-2 nodes, then the non-empty level-3 nodes, each level in increasing pixel
order. The code is 8 bits for one hit and 30 bits for a full region. Its first
bit is bit 0 of the payload.

For example, a record with hits at pixels 0 and 5 has the root ``1,0``, node
0-7 ``1,1``, node 0-3 ``1,0``, node 4-7 ``1,0``, pair 0-1 ``1,0`` and pair 4-5
``0,1``: a 12-bit code, then ``tot[0]`` and ``tot[5]``, 20 payload bits and two
words in all.

Bunch counter and commands
--------------------------

The command decoder keeps the 17-bit extended bunch number ``bunch_number``
and the bunch phase. The low 9 bits are the bunch tag that the matrix stamps.
The counter runs only once it is aligned (``bunch_locked``).

.. list-table:: Commands (``cmd_valid`` high, ``cmd_code``)
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 1
     - BCR
     - If not locked: ``bunch_number`` is 0 with phase 0 in the next cycle,
       and ``bunch_locked`` rises. Ignored while locked.
   * - 2
     - ECR
     - The event counter returns to 0.
   * - 3
     - SYNC
     - The framer sends a sync frame (timing in Lane framer). Ignored while
       not locked.
   * - others
     - none
     - Ignored.

At the ports, a BCR presented in cycle ``n`` makes cycles ``n+1`` and ``n+2``
bunch 0, cycles ``n+3`` and ``n+4`` bunch 1, and so on. A trigger presented in
cycle ``x`` belongs to the bunch that cycle ``x`` lies in. The matrix takes the
same BCR and starts its tag at 0 in the same bunch, so the tags and the counter
agree. A main reset alone clears ``bunch_locked``. Until the next BCR, every
``col_ready`` stays low and triggers are ignored.

The top drives ``bunch_count`` (bits [8:0] of ``bunch_number``) and
``bunch_locked`` to every partition from registers. Each partition has a
separate copy of these registers, kept apart in synthesis, so that each copy
can be placed beside the partition's ports. A partition registers them again,
so its count lags the top's by two cycles.

``cmd_trigger`` is sampled in every cycle while locked. A trigger in bunch ``b``
selects bunch ``b - L``. A second trigger that selects the same bunch is
ignored.

Partition
---------

Column receiver and queue
~~~~~~~~~~~~~~~~~~~~~~~~~

Each region-column has a receiver (two beat registers) and a queue of
``QUEUE_DEPTH`` slots. A record is written into a free slot two edges after its
beat 0 was sampled. A record with an empty hit map is accepted and discarded by
the receiver. It takes no slot, is never granted and is not counted.
``col_ready[c]`` is registered. It is low while the column is masked in the ring
configuration, while the main domain is in reset and while ``bunch_locked`` is
low. Otherwise it is high in a cycle exactly when the slots that are free, less
the one claimed by a record in the receiver or accepted in the cycle before,
leave one slot for a new record.

Column arbiter
~~~~~~~~~~~~~~

The arbiter grants at most one record every four cycles, and none while the
registered ``word_hold`` is high. A record can be granted from the cycle after
its beat 1 was sampled (edge 1 of the pipeline). It picks the oldest record held
in any slot or receiver of the partition. Age is ``(bunch_count + 8 - tag) mod
512`` against the partition's registered ``bunch_count``, and a larger value is
older. The offset of 8 keeps a tag up to 8 bunches ahead of the lagging count
from wrapping. Between columns with the same oldest age, the first column after
the last granted one wins (round robin, in increasing column index). After a
main reset the lowest column index wins a tie at the first grant. Between
slots of one column with the same age, the order is free.

Because every slot competes, a record that waits behind younger records of its
column is still granted first. Records leave a partition in age order of the
records present, so disorder in a hit buffer comes only from the order in which
the matrix delivers them.

Pass-over limit
~~~~~~~~~~~~~~~

A record is passed over when a record of a later bunch leaves its partition
ahead of it. Once the column receiver samples a record's beat 0, the record
competes from the second edge after it. Grants are four cycles apart, so at
most one grant falls in between and at most one record passes over it.

The arbiter does not see a record that the matrix still holds. The partition
holds such a record back only while the ``QUEUE_DEPTH`` slots of its column are
full. If one of them holds a record of the same or an older bunch, every grant
until that record leaves is of such a record too, and nothing passes over the
held one. If all of them hold records of later bunches, the column frees only
when the oldest of these is granted, and the arbiter first grants every older
record of the partition. With the other 11 columns full,
``(12 - 1) x QUEUE_DEPTH + 1`` records pass over the held record, 23 at depth
2 and 45 at depth 4. The held record is then sampled two edges after that
grant, in time for the next one. Every record that the matrix sends to the
other columns meanwhile and that is older than the column's own adds one more,
and the partition has no bound on these.

.. list-table:: Records of later bunches that pass over a record
   :header-rows: 1

   * - Where the record waits
     - At most
     - Kept by
   * - In the partition, from its beat 0
     - 1
     - the arbiter rule
   * - In the matrix, with a record of its own or an older bunch in its
       column's slots
     - 0
     - the arbiter rule
   * - In the matrix, with records of later bunches in all its column's slots
     - no bound (23 at depth 2 and 45 at depth 4 with the other columns full
       and nothing older sent)
     - excluded by the matrix's column order

The window of the merge covers fewer than 27 records ahead of a record (Window
and disorder below). It covers the third row at its least at depth 2 (23
records), but no further: one more older record sent to each other column
makes it 34, and at depth 4 the least is 45. The matrix must therefore keep
the column order given in the Interface document (Matrix delivery order), which
leaves the first two rows only.

The limit is kept in the matrix and not by the arbiter. A grant that frees a
column for a held record has to send one of the column's younger records ahead
of every older record present. That record stays live until its bunch
closes and holds the head of the window, so the older records behind it fall
out of the window instead. Counting passes per full column does not help
either, because with every column full each one is passed in turn.

Tree encoder and record packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder computes the tree code, its length, the compacted ToT values and the
hit count in one cycle. The packer assembles the header and the whole payload
in one cycle. A record is complete in the packer, so there is no recurrence from
one record to the next. The word sender then sends the words on consecutive
cycles with ``word_valid`` high and ``word_first`` high on the header.

Flow control
~~~~~~~~~~~~

``word_hold`` stops grants. Records already granted are still sent, and at most
three records and 12 words leave a partition after the edge at which it samples
``word_hold`` high. The hit-buffer writer raises ``word_hold`` while fewer than
16 words are free, which covers these words and the two register stages of
``word_hold``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A record without contention reaches its hit buffer within 12 cycles, counted
from the edge that samples beat 0 to the SRAM write edge of its last word.

.. list-table:: Record pipeline without contention
   :header-rows: 1

   * - Edge
     - Stage
   * - 0, 1
     - Beats 0 and 1 sampled by the column receiver
   * - 2
     - Record in its queue slot, grant registered
   * - 3
     - Granted record selected into the encoder register
   * - 4
     - Tree code and ToT compaction registered
   * - 5
     - Packer register holds the whole record
   * - 6 to 9
     - Word sender output register holds words 0 to 3
   * - 7 to 10
     - Hit-buffer writer register
   * - 8 to 11
     - SRAM write edge

A 4-word record's last word is written at edge 11, so one cycle of the 12 is
spare.

Top
---

Hit-buffer writer
~~~~~~~~~~~~~~~~~

Each partition has a hit-buffer writer and a 512x32 hit buffer used as a ring.
The writer registers the partition's words and writes each into the next free
address. On a header word it writes the partition index into bits [21:20] and
the bunch extension into bits [31:24]. The extension is the upper part of the
record's extended bunch number ``e``, the most recent number with ``e mod 512
= tag`` that is not more than 8 bunches ahead of ``bunch_number``. A record is
therefore taken as at most 503 bunches old, and every record must reach its hit
buffer within that age.

The writer publishes a committed pointer, the address after the last word of
the last complete record. The merge reads nothing beyond it. ``word_hold`` is
registered and high while fewer than 16 words are free between the write
pointer and the merge's head pointer of that buffer, and while the main domain
is in reset. One address is always left empty, so a buffer holds at most 511
words. The committed pointer moves at the SRAM write edge of a record's last
word.

Merge unit
~~~~~~~~~~

The merge has a head engine for each hit buffer and a central closing control.
All bunch comparisons in the merge use 17-bit extended bunch numbers modulo
2^17, with ``x`` older than ``y`` when ``(y - x) mod 2^17`` is between 1 and
65535.

Head engine. It keeps a window of 40 slots, each with the header of one record
(the low 9 bits of its extended bunch number, start address, word count) and a
live bit. The window holds the buffer's records in buffer order from its first
live record, the newest in slot 0. A landing header goes into slot 0, and each
slot up to the lowest one without a live record moves up by one, so that slot
is taken over. Each landing thus takes over one empty or released slot, and
the window holds up to 40 live records with any number of released ones among
them. The head pointer, registered, is the start address
of the oldest live record, or the address after the last landed header when no
record is live. The hit buffer's space up to the head pointer is free again.
Records that a closing releases at the front are left behind by the head
pointer at the next edge, and one that a copy releases there a cycle later. The
engine fetches the next header from its scan address while fewer than 40
records are live or in flight and the scan address is not the committed
pointer. A header read takes two cycles, because its read data arrives half a
cycle after the edge and the next address depends on its word count.

A released record takes no window position. The engine counts its live slots,
and a closing acts on its found range: the 27 oldest live slots with the
released slots among them. Closings and copies release only slots in the found
range, so the live records outside it are the ones that landed last. With
``n`` live slots, the found range is therefore the window without the
``n - 27`` slots filled last, or the whole window when ``n`` is 27 or less.

A slot that keeps only the low 9 bits of a bunch number matches the next bunch
exactly while its bunch is at most 512 bunches ahead of the close pointer. A
header whose bunch is more than 512 ahead of the close pointer is therefore not
stored. The fetch drops it and the read behind it, and reads it again once the
close pointer has come within 512 bunches of it. The close pointer falls
that far behind only with a backlog of triggers far beyond the sustained
fractions (Rates below).

An engine is settled when at least 27 live landed headers are left in its
window after the closing, or when every record committed four cycles ago or
earlier has its header in a slot, or while the fetch waits for a far header, or
while the last header that it read lies more than 256 bunches ahead of the
close pointer. Within the bounds of Window and disorder a record that follows
another in its buffer is at most 34 bunches older, so no record behind a header
more than 256 bunches ahead can be due. A header in flight is not seen by a
closing, so it never counts. The 13 live records beyond the 27 are slack for
the largest release that the bounds allow, the 13 records of one bunch in one
partition. A closing that releases up to 13 records of an engine therefore
leaves it settled while the refill runs. Two such releases in a row can make the next closing wait for
up to 26 cycles of refill, but the partition needs 52 cycles to bring 13
records, so the closings keep pace on average.

Closing. Bunch ``m`` is closed when ``bunch_number - m`` is more than ``C``,
all four engines are settled and no copy is running. The close pointer then
moves on by one. At closing, in the found range of every window:

* a live slot of bunch ``m`` is copied if ``m`` was triggered and released if
  not;
* a live slot of a bunch older than ``m`` is released and counted as late.

The close pointer starts at ``bunch_number`` when ``bunch_locked`` rises. When
a copy runs, closing stops, so the close pointer can fall behind the counter.
Extended numbers keep the comparisons right while it is behind by less than
65536 bunches.

The closing decision is registered, and the trigger store and the windows act
on that register. The decision is computed in the cycle before the closing from
the values that the windows, the bunch age and the copy state take at the next
edge. A bunch therefore closes in the cycle in which the conditions above hold,
and the settled rules (27 landed slots, records committed four cycles ago) refer
to that cycle. A new ``C`` governs the closings from the second cycle after the
main domain loads it.

Triggers. The trigger store has one bit for each of 512 bunches, indexed by the
9-bit tag. A trigger for bunch ``t`` sets its bit if ``t`` is not older than
the close pointer and is less than 512 bunches ahead of it. Otherwise the
trigger is lost. The lost-trigger counter counts every lost trigger, also a
second one that selects the same bunch, and the next event's trailer has its
overflow flag set. The bit is read and cleared when ``t``
closes. A trigger and the closing of its own bunch can never fall in one cycle,
because ``L`` is at most ``C`` and a bunch closes only after its age exceeds
``C``.

Events. A triggered bunch gives exactly one event, also when it has no record.
The copy writes the event header, then the matched records of engine 0, 1, 2 and
3, each engine's in buffer order, then the trailer, then one pad word (zero) if
the count so far is odd. Words go alternately to event queue 0 and event queue
1, starting with queue 0, at the same address, so both queues hold the same
number of words. The merge writes a word only when the event queues have space,
and otherwise waits. The event queues' committed pointer moves past an event
when its last pair is written.

.. list-table:: Event header word
   :header-rows: 1

   * - Bits
     - Field
   * - [16:0]
     - extended bunch number
   * - [23:17]
     - record count (0 to 108)
   * - [31:24]
     - event counter, bits [7:0]: the number of events sent since the last ECR
       or main reset before this one, so the first event after either carries
       0

.. list-table:: Event trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - word count from the header to the trailer, both included, without pad
   * - [12]
     - late flag: a record was released as late since the previous trailer
   * - [13]
     - overflow flag: a trigger was lost since the previous trailer
   * - [23:14]
     - zero
   * - [31:24]
     - 8'hEE

Rates. The four engines release in parallel, so a closing takes one cycle and
releases up to 108 records. Header fetches give each engine one record every
two cycles, two records per cycle in all, against one record per cycle from four
saturated partitions. A copy costs one cycle per word. At saturation a bunch
brings two records on average (one per two cycles in each partition), four
words each at full occupancy, so a triggered bunch costs 1 + 10 cycles against
the 2 cycles that the bunch lasts. The merge keeps up when ``1 + 10f`` is at
most 2, where ``f`` is the fraction of triggered bunches. The sustained trigger
fraction at saturation with full regions is therefore one bunch in ten. With
two-word records it is one in six. The slack of the windows keeps these rates
with every distribution of records over bunches within the bounds of Window and
disorder (Head engine above), records out of bunch order included, because
released records take no room in the window.

Each sustained fraction is a long-term average. While more bunches are
triggered, the close pointer falls behind and the hit buffers hold the backlog.
A buffer holds 511 words, and a saturated partition with full regions writes
one word a cycle, of which the buffer already holds about ``2C`` words while
the close pointer is on time. ``word_hold`` rises when fewer than 16 words are
free, so the close pointer can fall about ``495 - 2C`` cycles behind first:
367 cycles at ``C`` = 64, the copies of about 36 triggered bunches beyond the
average, and none at ``C`` = 240. With two-word records the buffers take twice
as many cycles. Beyond that, ``word_hold`` throttles the partitions until the
close pointer catches up.

Window and disorder. A record of bunch ``m`` is found when its bunch closes if
fewer than 27 live records lie between the first live record of its buffer and
it, and its last word was written at least four cycles before the closing.
Released records do not count, because they take no room in the window and
the found range reaches past them (Head engine above). A record with 27
or more live records ahead of it is released as late when a later bunch
closes, and counted. A record written less than four cycles before the closing
is found if its header has landed, and released as late otherwise.

The count of 27 comes from the bounds on the matrix. Records leave a partition
in age order of the records present (arbiter rule), so a record of a later bunch
goes ahead of a record of bunch ``m`` only if it is granted before that record
competes, or as the one record that passes over it (Pass-over limit above). If
the matrix keeps its column order, delivers each record within 26 BX of the
earliest record of a later bunch in the same partition, and a bunch has at most
13 records in one partition, then:

* at most 13 records of later bunches are granted before the record competes,
  because they are granted in the 26 BX (52 cycles, one grant every four)
  after the earliest of them arrives;
* at most one more passes over it;
* at most 12 records of its own bunch go ahead of it.

At most 26 records that are live at the closing therefore lie ahead of the
record, and it is at position 26 at most.

Records of older bunches that a partition grants behind a record of a later
bunch and ahead of the record are released by the closings of their own bunches
before bunch ``m`` closes, so they take no position.

Closing delay
~~~~~~~~~~~~~

``L`` (16 to 240 BX) and ``C`` (least ``C`` to 240 BX) come from the ring.
The main domain takes ``L`` and ``C`` clamped to their ranges, and ``C`` raised
to ``L`` if it is smaller.

The least ``C`` must cover a record that the matrix delivers late and that
then waits behind full queues. With 12 columns of ``QUEUE_DEPTH`` slots and one
grant every four cycles, a record waits at most ``(12 x QUEUE_DEPTH + 1) x 4``
cycles in its partition (100 cycles or 50 BX at depth 2, 196 cycles or 98 BX at
depth 4). The 12-cycle pipeline adds 6 BX, and the matrix's delivery time, in
which a record waits while its column is full, is allowed 8 BX. The least
usable ``C`` is therefore ``(12 x QUEUE_DEPTH + 1) x 2 + 6 + 8`` BX, and never
less than 64:

.. list-table:: Least usable closing delay
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Wait in the partition
     - Least ``C``
   * - 2
     - 50 BX
     - 64 BX
   * - 3
     - 74 BX
     - 88 BX
   * - 4
     - 98 BX
     - 112 BX

The ring controller takes the least ``C`` from the depth and raises a smaller
configured ``C`` to it, so a ``C`` of 106 configured at depth 4 acts as 112.

Lane framer
~~~~~~~~~~~

The framer sends one 64-bit frame in every cycle. Lane ``k`` carries bits
``[16k+15:16k]``. A data frame carries word ``2i`` of the event stream (event
queue 0) in bits [31:0] and word ``2i+1`` (event queue 1) in bits [63:32].

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Value
   * - idle
     - 64'h3C3C_3C3C_3C3C_3C3C
   * - sync
     - 64'hA5A3_A5A2_A5A1_A5A0 (each lane carries its own index)
   * - block header
     - [63:48] 16'hB10C, [47:32] block sequence number, [31:16] zero, [15:0]
       number of data frames that follow (1 to 256)
   * - data
     - one word pair

Between blocks, the framer sends a sync frame when one is due, else a block
header when the event queues hold committed pairs, else an idle frame. A block
carries the committed pairs present when its header is sent, at most 256, and
its data frames follow the header without a gap. A sync frame is due when the
frames sent since the last sync, the sync frame included, reach 16 times the
configured sync interval (interval 0 sends none). A SYNC command presented in
cycle ``x`` turns the first frame between blocks that ``lane_data`` carries in
cycle ``x+5`` or later into a sync frame. SYNC commands close together, and a
periodic sync due at the same gap, may share it. The block sequence number
counts blocks from the main reset, and the first block after a main reset
carries 0.

The lane registers change only on a ``clk`` edge. Their reset is synchronous
and loads the idle frame, because an asynchronous reset would switch
``lane_data`` inside the macro's capture window. While ``test_mode`` is high the
lanes are held at zero.

Configuration ring
------------------

The ring is a chain of 32-bit shift registers clocked by ``ring_clk``: the
top's segment, then ``u_colgroup_0`` to ``u_colgroup_3``. ``ring_in`` enters the
top's segment at bit 31, each segment shifts towards bit 0, and bit 0 of one
segment feeds bit 31 of the next. ``ring_out`` is bit 0 of partition 3. The
chain is 160 bits long. At every ``ring_clk`` edge with ``ring_load`` low, every
segment shifts by one bit.

At a ``ring_clk`` edge with ``ring_load`` high, each segment copies its shift
register into its shadow register and loads its status word into its shift
register, and the new configuration is transferred to the main domain. The
transfer is a four-phase request and acknowledge: the ring side raises its
request, the main side synchronizes it, copies the whole shadow register in one
edge and raises its acknowledge, and both return to zero in turn. The shadow
register does not change while a transfer runs, so the main domain always takes
a whole, stable word. A ``ring_load`` while a transfer runs is ignored. No
segment copies or loads, and the ring keeps its contents.

Status words go the other way in the same manner. The ring side requests a
snapshot without end. The main side copies its counters into a holding register
and acknowledges, and the ring side then copies the holding register into its
status register. A status word is at most about 10 ``ring_clk`` cycles old.

Every handshake signal crosses to the other clock through a two-flop
synchronizer, so a side acts at the third edge of its own clock that samples the
other side's signal at its new value. Edges at which that side's domain is in
reset do not count. In simulation, where no flop goes metastable, this fixes
the cycles seen at the ports:

* The main side copies the shadow register and raises its acknowledge at the
  third ``clk`` edge after the ``ring_clk`` edge that accepts ``ring_load``. A
  partition's ``col_ready`` shows the new ``column_enable`` from the fourth.
* The ring side drops its request, and copies a status word, at the third
  ``ring_clk`` edge after the acknowledge rises. It takes a ``ring_load`` again
  from the third ``ring_clk`` edge after the acknowledge falls.
* After a main reset, a pending request is copied, and a status snapshot
  taken, at the third ``clk`` edge after the main domain leaves its reset.

In silicon each crossing can take one edge more.

The configuration and status fields are listed in the Interface document.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - ``u_serializer/clk_out``
     - 12.475 ns
     - every functional register of both levels but the ring's
   * - ``ring_clk``
     - port ``ring_clk``
     - 100 ns
     - the ring segments' shift, shadow and status registers, both levels
   * - ``test_clk``
     - port ``test_clk``
     - 50 ns
     - every register in scan shift and capture, through the clock muxes at the top

``clk`` and ``ring_clk`` are asynchronous. The macro takes ``ref_clk`` and
returns ``clk_out`` in phase with it. The top's two clock muxes select
``test_clk`` while ``test_mode`` is high, and the partitions get the muxed
clocks at their ``clk`` and ``ring_clk`` ports. Setup uncertainty is 0.35 ns
and hold uncertainty 50 ps on every clock.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk``, ``ring_clk``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``ring``
     - ``clk``, ``ring_clk``
     - ``test_mode`` 0, ``scan_en`` 0, column and command inputs idle
   * - ``shift``
     - ``test_clk``
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``test_clk``
     - ``test_mode`` 1, ``scan_en`` free and timed within 40 ns

Resets
~~~~~~

``rst_n`` resets the main domain and ``rst_ring_n`` the ring domain. Both are
asynchronous, active low, and are synchronized at each level (assertion at once,
release after two edges of the domain's clock). A domain acts from the third
edge of its clock after its reset rises (in silicon the third or fourth), so a
command, beat 0 or ``ring_load`` sampled at the first two edges is ignored.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every main-domain register but the configuration: queues, hit
       buffer and event-queue pointers, windows, trigger store, counters,
       ``bunch_locked``. While it is asserted ``col_ready`` is low, ``word_hold``
       is high, ``word_valid`` and the command bus are ignored and the lanes send
       idle frames. The main configuration keeps its value, and a transfer that
       the reset cut is repeated when it ends, since the ring side still
       requests it.
   * - ``rst_ring_n`` alone
     - Clears the ring's shift registers and the ring side of both handshakes,
       which aborts a transfer. The shadow registers and the main configuration
       keep their values. When the reset ends, each segment requests a transfer
       of its shadow register again, so that both domains agree.
   * - both together
     - Everything above, and the shadow registers and the main configuration
       return to their defaults.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Low for at least
   * - ``rst_n``
     - 400 ns (33 ``clk`` cycles)
   * - ``rst_ring_n``
     - 4 ``ring_clk`` cycles (400 ns)
   * - both together
     - 400 ns with both low at the same time

The main side of a handshake clears its acknowledge at once, and the ring side
needs up to three ``ring_clk`` cycles to see it low. A shorter main reset could
end before the ring side has seen the cleared acknowledge, and the ring side
would then take a stale acknowledge as the end of the transfer and accept a new
``ring_load`` while the main side is still about to copy. The first record can
be offered in the cycle after ``col_ready`` rises, which is after the first BCR
that follows the main reset.

Scan
~~~~

Every register is a scan flop. Chains 0 and 1 are in the top. At depth 2 each
partition ``p`` has two chains, ``2 + 2p`` and ``3 + 2p``, ten in all. At depth
4 it has three, ``2 + 3p`` to ``4 + 3p``, fourteen in all. In shift mode the
chains are clocked by ``test_clk`` through the clock muxes. Clock gates are
inserted by synthesis as sky130_fd_sc_hd__sdlclkp cells, whose test enable is
``scan_en``. The SRAM wrapper's port gates are instances of the ``clock_gate``
wrapper, which synthesis maps to the same cell.

Shift mode overwrites every register, so no state is kept through it. After
shift mode you must apply both resets together before functional use, and the
outputs have no defined value until they are asserted.

Physical plan
-------------

The physical plan (outline, floorplan, power grid, IR split and clock tree) is
in the Floorplan document.

At ``QUEUE_DEPTH`` 2 the partition synthesizes to 16,664 cells (15,714 without
buffers and ties) and the top to 22,911 of its own (21,887), counted by the
sign-off runs of partition run 9 and top run 21. These counts are the planned
sizes, neither padded nor cut.

Depth-4 derivative
------------------

The derivative is the same strip with four slots in every column queue, for a
matrix whose region-columns must hold more records while their column waits.
Both depths are built from one commit. You select the depth with the define
``QUEUE_DEPTH`` in each level's design file, and ``colgroup``, ``quokka_eoc``
and the ring controller read it (default 2). The top instantiates the hardened
partition with no parameter override, because a hardened partition's
parameters cannot be set from the top.

.. list-table:: Built levels
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Partition level
     - Top level
   * - 2 (release 1.3)
     - ``colgroup``
     - ``quokka_eoc``
   * - 4
     - ``colgroup_d4``
     - ``quokka_eoc_d4``

The depth-4 levels contain the modules ``colgroup`` and ``quokka_eoc``, so the
depth-4 top's sign-off reads the views and the report of ``colgroup_d4``.

Function, word formats, cycle counts, clocks, modes and every port other than
the scan ports are the same at both depths. The depth changes only the items
below.

.. list-table:: What changes with the depth
   :header-rows: 1

   * - Item
     - Depth 2
     - Depth 4
   * - Queue slots per region-column
     - 2
     - 4
   * - Arbiter candidates per partition, ``12 x (QUEUE_DEPTH + 1)``
     - 36
     - 60
   * - Longest wait in the partition (Closing delay)
     - 50 BX
     - 98 BX
   * - Least usable ``C`` (Closing delay)
     - 64 BX
     - 112 BX
   * - Scan chains per partition (Scan)
     - 2
     - 3
   * - Scan ports at the top
     - 10
     - 14
   * - Partition cells, estimate
     - about 16,000
     - about 24,500
   * - Partition flops, estimate
     - about 4,400
     - about 6,800

Depth 4 adds about 2,400 flops to each partition. With two chains a partition
its chains would be 55% longer than the top's, so each partition takes a third
chain.

The arbiter ranks 60 candidates in place of 36. The uncontended pipeline
registers the column key at edge 1 and the grant at edge 2, and both ranking
stages must each close in one cycle with no timing exception.

The partition grows in height only. Its width (1565.38 um), its x position, the
channels, the column pins and every bottom-edge pin stay as at depth 2, because
the matrix's region-column pitch and the pads set them. The first estimate of
the partition outline is about 140 rows (1565.38 x 386 um), which makes the die
about 6340 x 1100 um. The outline is taken from the floorplan generator's run
on the depth-4 synthesis, and the Floorplan document derives it. The cell
estimate of 24,500 comes from the first depth-4 synthesis (24,511 cells), in
place of the first estimate of 29,000 that scaled depth 2's counts, and the
partition's cell ceiling is twice that figure.

RTL freeze
----------

The RTL was frozen at commit ``fa859cd``, once the merge's registered closing
decision and one bunch-count register per partition were in. After it, an RTL
change needs a reason from a run report, a review case or a failing test, and
its commit states that reason. The testbench, constraints and flow scripts can
still change.

Two changes have been made since the freeze, both for the partition's routing,
whose report showed the placer unable to keep the columns near their pins. The
column arbiter ranks the columns in two levels (groups of four neighbouring
columns, then the three group winners) in place of comparing all 66 column
pairs, because the pair matrix drew every column's key to one place and drove
27% of the partition's wire. The granted record is ORed along a chain inside
the column queues, from each end of the strip towards the encoder in the
middle, because synthesis had rebuilt the row's OR chain as a tree that paired
distant columns, and the placer then left column 10's receiver 1,000 um from
its pins. Neither change alters a grant or a word.
``checks/arbiter_equivalence.sh`` proves the arbiter against the matrix form,
and an OR gives the same result in any order. The reference model and the
testbench are unchanged.

Two changes have been made for power in release 1.3, each called for by a
figure of the power breakdown of release 1.2 (run record Power, section Causes
ranked by measured power). Neither alters a port, a word or a cycle count, and
the reference model and the testbench are unchanged.

* The SRAM wrapper clocks each port only in the cycles that use it, through a
  clock gate for each port. The SRAM view charges every clock edge alike, and
  the twelve SRAM clock pins took 26.7 mW of the strip's 130.3 mW, 13.7 mW of
  it in cycles in which the port was not selected. The write port is also
  clocked in every read, so that the macro has registered its deselect before a
  read can meet the address of the last write. The hit buffers' write ports,
  selected in 95% of the cycles, keep a free clock (parameter ``GATE_WRITE``),
  because their gate would save 0.1 mW each and its enable took the head
  engines' late read request.
* The trigger store loads each 32-bit word only in a cycle that sets or clears
  one of its bits, so that synthesis gives every word a clock gate. Its 512
  registers took every clock edge and changed in 0.03% of the cycles, 1.94 mW.

Three changes have been made for the depth-4 derivative. Each is written so
that the depth-2 netlists stay identical to those of release 1.3. The depth-2
rebuilds of commits ``593d024`` and ``3cb7ba5`` gave final netlists and
partition views identical to release 1.3's, and synthesized netlists that
differ from them only in the line numbers of their ``src`` attributes.

* ``colgroup``, ``quokka_eoc`` and the ring controller read the depth from the
  ``QUEUE_DEPTH`` define, which each level's design file sets. The top cannot
  override a hardened partition's parameters, and one define in the design
  files sets the depth of both levels.
* The widths of ``scan_in`` and ``scan_out`` follow the depth at both levels,
  for the third partition chain (Design review, Depth-4 derivative, D3).
* The ring controller derives its least ``C`` from the depth in place of the
  fixed 64 (Design review, Depth-4 derivative, D1).

The derivative's RTL was frozen at commit ``593d024``, which holds the three
changes above. Its first full pass at depth 4 (partition runs 1 and 2, top runs
1 to 3) called for no further RTL change: the arbiter met its placed timing
with 1.15 ns to spare, and the misses found were fixed in the flow.

One change has been made for the merge's rate and window, because two
testbench runs failed on the frozen RTL. In ``close_pace`` the close pointer
fell behind at 80% of the partition rate with four records of a bunch in each
partition: the events left 132 cycles apart for triggers 100 cycles apart, and
17 of 58 triggers were lost. With 13 records of a bunch at the full rate and no
trigger, ``word_hold`` held the partitions to one record in about 8.6 cycles.
In ``window_bound`` records within the bounds of Window and disorder were
released as late (one of 13 in case A, nine of 13 in case B). The head engine's
window grows from 16 to 40 slots, a closing acts on the first 27 from the first
live slot, an engine is settled with 27 landed headers in place of 13, and the
window's front moves to the first live slot at once. The event header's record
count can then reach 108. The reference model's window count is 27, and the
``disorder`` and ``pass_over`` vectors were generated again from it. A slot's
current flag is loaded at each closing from its compare with the next bunch, in
place of a separate flag one bunch ahead. The top's synthesis grows from 23,611
to 39,349 cells at depth 2 (37,516 logic cells against the sign-off's ceiling of
39,000), and its starting utilization from 0.45 to 0.485.

One change has been made for records out of bunch order, because the
testbench runs ``disorder_pairs`` and ``disorder_random`` failed. With records
that leave a partition behind a record of a later bunch, within every bound of
Window and disorder, the partitions took one record every 25 cycles in place of
8 in ``disorder_pairs``, and 49 of 58 triggers were lost. Each record released
behind a live one had stopped the closings while the head engine read the
records ahead of it again. A closing now acts on the first 27 live slots of a
window with the released slots among them, and the engine never moves a record
(Merge unit, Head engine). No port or word changes, and the other runs keep
their cycle counts.

One change has been made for records of older bunches behind a live record,
because the testbench run ``older_flood`` failed. A partition granted the first
record of bunch 30 and then, within every bound of Window and disorder, 28
records of bunches 27 to 29 and the other 12 records of bunch 30. Released
records kept their slots until the window's front passed them, so the 40 slots
held only 12 live records, the last bunch-30 header could not be fetched, and
that record was released as late at both depths. A landing header now goes
into slot 0 and takes over the lowest empty or released slot, so the window
holds up to 40 live records however many are released among them (Merge unit,
Head engine). The copy follows its record's slot inside the engine, and the
merge unit no longer passes slot numbers to the engines. No port or word
changes, and the other runs keep their cycle counts. The top's logic cells, as
the sign-off counts them, fall from 37,551 to 34,697 at depth 2 (37,529 to
34,772 at depth 4).
