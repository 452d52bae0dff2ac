Design review
=============

The Specification, with its floorplan and clocking, was reviewed against the
requirements alone by working concrete cases through it. Each row is a fault
that a case showed, the fix now in the Specification, and the test or run that
covers it. Testbench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A record leaves the matrix after its longest ToT ends, so a bunch-100
       record can arrive after a bunch-101 record, in another column or in its
       own. A merge that reads only the buffer's head stops at 101 when closing
       100 and drops the 100 record as late.
     - serious
     - Each hit buffer has a head engine with a 40-slot window of headers.
       Closing a bunch takes every slot of that bunch among the first 27 from
       the first live one.
     - ``disorder`` (101 ahead of 100 across columns and within one),
       ``window_bound`` (records at the window bound); Murphi model
       ``merge_order``
   * - At saturation a merge that skips records by reading their headers one
       buffer at a time retires 0.5 records per cycle, below the one record per
       cycle that four partitions write, so ``word_hold`` throttles the
       partitions to one record in eight cycles.
     - serious
     - Four head engines release from flop windows in parallel (up to two
       records per cycle). Copies are serial at one word per cycle. The
       sustained trigger fraction is stated (one bunch in ten at full regions).
     - ``workload`` (``FIGURE cycles_per_record``, peak hit-buffer occupancy)
   * - With a latency range up to 480 BX, a 9-bit tag difference is ambiguous
       past 255, and a record 6 BX after its bunch at ``L`` = 400 reads as late.
     - serious
     - ``L`` is 16 to 240 and ``C`` 64 to 240 BX. Every comparison uses 17-bit
       extended bunch numbers.
     - ``wrap`` (``L`` = ``C`` = 240, a record after 300 BX of silence, tag
       wrap)
   * - At ``L`` = 16 a bunch closes 32 cycles after it, before eight records of
       one bunch have passed the arbiter.
     - serious
     - Closing is decoupled from the trigger, and bunch ``m`` closes after
       ``m + C``. The least ``C`` is derived from ``QUEUE_DEPTH``.
     - ``least_c`` (full queues at the least ``C``, no late record)
   * - Partition 1 placed away from its columns needs 600 column nets to run
       sideways through an 8 um band.
     - serious
     - The partitions form a row along the top edge, each under its own
       quarter of the columns.
     - Floorplan check in CI (each partition inside its column quarter)
   * - A 30 um channel and a die too short for the partitions and the
       column-port buffers.
     - serious
     - The floorplan generator sets the pitch to the outline plus 20 um and
       keeps a 30 um band above the partitions.
     - Floorplan check in CI (channels, band); ``signoff run --early`` on the
       top
   * - A ring reset before the main domain takes the shadow registers resets
       them, so the main domain takes defaults or a torn word. A toggle
       request looks new after an odd number of loads.
     - serious
     - A ring reset alone never changes the shadow or the main configuration.
       The transfer is a four-phase handshake.
     - ``ring_resets`` (``rst_ring_n`` in each cycle of a transfer, ``rst_n``
       in each cycle of a status capture); Murphi model ``ring_handshake``
   * - An asynchronous reset of the lane registers switches ``lane_data``
       inside the macro's capture window.
     - moderate
     - The lane registers reset synchronously and change only on a ``clk``
       edge.
     - The serializer model's check that ``lane_data`` changes only at
       ``clk_out`` edges, through a mid-frame reset in ``main_reset``
   * - At ``QUEUE_DEPTH`` 1 a column refills in 5 cycles against the 4-cycle
       grant interval, so two records of one column are split by another
       column's later record.
     - moderate
     - Covered by the window. The arbiter now ranks every slot, so a column's
       older record is never held behind its younger one.
     - ``disorder`` at the chosen depth

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - With ``QUEUE_DEPTH`` 2 and ``C`` = 100, column 0 queues bunch 114 then
       101 while 11 columns hold 22 records of bunches 102 to 113. An arbiter
       that compares queue heads only sends the 101 record 24th, outside the
       window, and it is dropped as late although it arrived in time.
     - serious
     - The arbiter ranks every slot and every complete record in a receiver,
       so the 101 record leaves first, at ``QUEUE_DEPTH`` 2. At depth 1 the
       case still failed, because the 101 record waits in the matrix behind
       the young 114 record, so the depth stays 2. A column whose slots all
       hold younger records still holds an older record back, and with the
       other columns full 23 or more records of later bunches pass over it,
       and 34 or more are beyond the window. The Specification now bounds what passes over a
       record (Pass-over limit), and the Interface document requires the
       matrix to send at most one record of a later bunch in a column ahead of
       an older one.
     - ``disorder`` (this exact case, passes at depth 2, failed at depth 1);
       ``pass_over`` (one younger record ahead: found; two: 23 records pass
       over it, found at depth 2; 34, and 45 and 56 at depth 4, released as
       late in the model and the RTL)
   * - A long copy lets the close pointer fall over 256 bunches behind. The
       9-bit age of a waiting record wraps and it is dropped as late. Closing
       on time instead would drop records outside the window.
     - serious
     - The hit-buffer writer stores a 17-bit extended bunch number in the
       header's spare bits, and the merge compares extended numbers. The
       trigger store refuses and counts a trigger 512 or more bunches ahead of
       the close pointer.
     - ``backlog`` (trigger burst, several hundred bunches behind, no record
       wrongly late)
   * - No port or command gives the bunch phase or count, so after a main
       reset alone the counter restarts out of step with the matrix's tags, and
       the partition has no counter to rank tags against.
     - serious
     - The BCR command aligns the counter and phase, and before it no record
       or trigger is accepted. ``bunch_count`` and ``bunch_locked`` go to each
       partition.
     - ``main_reset`` (records and triggers refused before BCR, BCR while
       locked ignored)
   * - Column inputs may change 0.0 ns after the clock at ``clk_out`` while
       their capture flops are clocked about 5 ns later, so each input needs
       about 5 ns of hold delay.
     - serious
     - The port budgets count from the mean clock arrival at the port
       registers, so the matrix's launch clock is the strip's clock at the
       column-port band. This is an integration requirement, stated in the
       Integration notes.
     - Hold in ``signoff run`` on the routed top. Top run 24 gives the column
       inputs +0.657 ns at ff_n40C_1v95.
   * - A ring reset during a load leaves a shadow value that the main domain
       never took, and a later main reset alone applies it.
     - serious
     - After a ring reset, each segment requests the transfer of its shadow
       register again, so the two domains agree once the reset ends.
     - ``ring_resets``; Murphi model ``ring_handshake``

Depth-4 derivative
------------------

The plan for the depth-4 derivative was reviewed in one pass against the
requirements and the built depth-2 design. None of the tests and runs below
had been made on the depth-4 levels when these rows were added.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1. The least ``C`` at depth 4 was taken as 106 BX, which leaves out
       the 6 BX of the pipeline that the depth-2 figure counts (50 + 6 + 8 =
       64). A record delivered 8 BX after its bunch waits up to 196 cycles and
       is committed by cycle 225, but at ``C`` = 106 its bunch closes at cycle
       214 and the record is counted late. The ``least_c`` case hid this by
       allowing no delivery time at depths 3 and 4.
     - serious
     - The least ``C`` is 112 BX at depth 4 (88 at depth 3). The ring
       controller takes it from the depth and raises a smaller configured
       ``C`` to it.
     - ``least_c`` at depth 4 with ``C`` = 112 and the same delivery time as
       at depth 2, no late record. ``C`` = 106 configured gives a main-domain
       ``C`` of 112.
   * - D2. The reference model and the stored pass-over vectors are fixed at
       depth 2. At depth 4 the column of the held record still has two free
       slots, so the record is not held back and is found, and the status word
       differs from the stored one. Vectors regenerated at depth 4 alone would
       pass while no record is held back.
     - serious
     - The model takes the depth. Every depth-dependent vector set exists for
       each built depth, and the pass-over case fills every slot of its column
       at that depth.
     - ``pass_over`` at depth 4 with the held record counted late, and every
       depth-2 run unchanged
   * - D3. Depth 4 adds about 2,400 flops to each partition. With two chains
       a partition each chain holds about 3,380 flops, 55% more than the
       top's chains, which fails the 10% chain balance and lengthens every
       pattern's shift by 55%.
     - serious
     - Three chains a partition at depth 4 (about 2,250 flops each), and 14
       scan inputs and outputs at the top.
     - Scan shift through all 14 chains on the depth-4 netlists, chain spread
       within 10%
   * - D4. The first outline estimate used the scan growth of depth 2. At
       about 6.3 um2 a scan flop, 6,800 flops need a partition of about 140
       rows (1565.38 x 386 um) and a die of about 6340 x 1100 um, not 133 rows
       and 1080 um. An outline target written from that estimate would fail.
     - serious
     - The rows come from the floorplan generator on the depth-4 synthesis.
       The outline joins the depth-4 limits at the derivative's RTL freeze.
     - Floorplan check on the first depth-4 floorplan (50% and 45% starting
       utilization, channels at most 20 um)
   * - D5. The arbiter was given four cycles to rank 60 candidates. The
       uncontended pipeline registers the column key at edge 1 and the grant
       at edge 2, so an extra stage or a multicycle path would break the
       12-cycle latency.
     - serious
     - Both ranking stages close in one cycle each, with no timing exception.
       The arbiter is checked first at placement.
     - Placed timing of ``colgroup_d4`` at ss, and ``latency`` at depth 4 (11
       cycles)
