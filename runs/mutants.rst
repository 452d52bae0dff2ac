Mutants
=======

``signoff run signoff/quokka_eoc.toml --only lock,design,bench,mutants`` and
``signoff run signoff/colgroup.toml --only lock,design,bench,mutants`` each draw
their own mutants with the default seed, the partition's from its own modules.
The draw follows the text of each expression, so it stays the same while the
RTL does not change, and every row below for one level is the same draw unless
noted. CI runs both levels.

.. list-table::
   :header-rows: 1

   * - Level and testbench state
     - All (of 30)
     - Control (of 20)
     - Survivors
   * - quokka_eoc, commit db6c7a1
     - 27 (90%)
     - 14 (70%)
     - 9
   * - colgroup, commit 60dc5f6 (an earlier draw)
     - 26 (87%)
     - 16 (80%)
     - 8
   * - quokka_eoc, testbench of 2026-12-23 19:18
     - 29 (97%)
     - 20 (100%)
     - 1
   * - quokka_eoc, registered closing decision (commit fa859cd)
     - 29 (97%)
     - 20 (100%)
     - 1
   * - colgroup, commit 3a9410d
     - 28 (93%)
     - 17 (85%)
     - 5
   * - colgroup, commit 0252e69
     - 30 (100%)
     - 19 (95%)
     - 1
   * - quokka_eoc, testbench of commit 0252e69 on the RTL before fa859cd
     - 29 (97%)
     - 20 (100%)
     - 1
   * - quokka_eoc, commit 025ebd8 (``shift`` run resets after shift mode)
     - 29 (97%)
     - 20 (100%)
     - 1
   * - colgroup, commit 025ebd8
     - 30 (100%)
     - 19 (95%)
     - 1

Top survivor with the registered closing decision
-------------------------------------------------

With the registered closing decision and the kept bunch-count copies, the top's
draw changed, because the draw follows each expression's text. Six mutants were
proved equivalent and replaced, and one run hung, which counts as caught. The
survivor is ``rtl/merge_unit.sv:259``, ``u_merge_unit.late_pending`` never
reset. The sign-off's own proof of it did not finish within its time, so the
sign-off counts it as a survivor. With the testbench of commit 025ebd8 the draw
leaves the same survivor.

The project's own check, ``checks/late_pending_equivalence.sh``
(``make late-pending-equivalence``, part of ``make own-checks``), proves this
mutant equivalent. It deletes the reset of ``late_pending`` in a copy of
``rtl/merge_unit.sv`` and proves by k-induction with SBY and Yices that the copy
gives the same ``late_count`` and ``late_flag`` as the design. The proof starts
in reset with every register free, the mutant's ``late_pending`` included, and
allows any later inputs and reset pulses, also between clock edges, because the
flip-flops are modelled with ``clk2fflogic``. It holds because the reset clears
``late_count`` and every ``late_engine_count``. At the first edge after a
reset, a high ``late_pending`` in the mutant therefore reloads zero into
``late_count`` and leaves ``late_flag`` low, and from that edge on both copies
load ``close``. No minimum reset length is needed, and the assertion that the
two ``late_pending`` differ only while these counters are zero makes the proof
inductive in one step.

The proof keeps only the cone of the counters. The script asserts that
``late_pending``, ``late_count`` and ``late_engine_count`` reach no other
register and no output but ``late_count``, so every other register and output of
the merge unit agrees as long as ``late_flag`` does, given that both copies
start with the same values outside the cone. A k-induction over the whole merge
unit was tried by hand at commit 0f09a71 and did not finish.

.. list-table:: Late pending proofs
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``make late-pending-equivalence`` at commit d30bbc9
     - PASS, depth 8, inductive in one step
     - 1.9 s
   * - ``checks/late_pending_equivalence.sh --bad`` at commit d30bbc9
     - FAIL at step 4 of the base case
     - 1.9 s
   * - Whole merge unit, SBY ``smtbmc yices``, depth 3, commit 0f09a71
     - Base case passed, induction unfinished
     - stopped after 30 min
   * - Whole merge unit, SBY ``abc pdr``, commit 0f09a71
     - Unfinished
     - stopped after 15 min

The passing run ends with::

    late pending equivalence: sby finished in 2 s with code 0
    [late_pending] summary: engine_0 (smtbmc yices) returned pass for induction
    [late_pending] summary: successful proof by k-induction.
    LATE PENDING EQUIVALENCE PASS

``--bad`` also makes the mutant load 1 in place of ``close``. The check then
fails on the assertion that ties the two ``late_pending`` to the counters::

    [late_pending] summary:   failed assertion late_pending_miter._witness_.assert_assert_late_pending_miter_sv_39_20656 at late_pending_miter.sv:39.5-39.99 step 4
    [late_pending] DONE (FAIL, rc=2)
    LATE PENDING EQUIVALENCE FAIL

Partition survivors
-------------------

At commit 3a9410d the partition's draw left five survivors, all in the
configuration and status handshakes of the ring segment::

    note: survivor 4 (all): rtl/sync_bits.sv:16: u_ring_segment.u_sync_config_request.first_stage is never reset
    note: survivor 5 (all): rtl/ring_segment.sv:110: '!config_acknowledge' inverted, in the logic of u_ring_segment.config_word
    note: survivor 90 (control): rtl/sync_bits.sv:16: u_ring_segment.u_sync_config_request.second_stage is never reset
    note: survivor 99 (control): rtl/sync_bits.sv:16: u_ring_segment.u_sync_status_request.first_stage is never reset
    note: survivor 107 (control): rtl/ring_segment.sv:111: 'config_request_sync && !config_acknowledge' inverted as the condition of 'config_word <= shadow_register;', in the logic of u_ring_segment.config_word

The earlier draw's survivor in the arbiter's compare function
(``rtl/column_arbiter.sv:50``) is not among them, because the mutants drawn on
that line now are caught or proved equivalent. Every one of the five moves a
handshake step by one or two ``clk`` edges and leaves the final configuration
and status unchanged, and the testbench checked only final values. The
Specification gave no edge for these steps.
The Specification's section on the configuration ring now states them for
simulation: each side acts at the third edge of its own clock that samples the
other side's signal, counting only edges out of reset. The testbench checks
them at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes at the ports
     - Check
   * - 5, copy at the edge after the acknowledge
     - New ``column_enable`` at ``col_ready`` one edge late
     - ``ring``: for five loads, ``col_ready`` must show the old masks after
       the third ``clk`` edge from the ``ring_clk`` edge that takes the load,
       and the new ones after the fourth
   * - 107, copy in every cycle but the right one
     - New masks two edges early, copied before the request is synchronized
     - The same check
   * - 4, request synchronizer's first stage keeps sampling in a main reset
     - A transfer cut by ``rst_n`` is copied one edge early after the reset,
       so the ring side can see the acknowledge one ``ring_clk`` edge early
       and take a load that must be ignored
     - ``main_reset``: transfer cut between the second and third ``clk`` edges
       after the load, ``rst_n`` released 1 to 9 cycles before a ``ring_clk``
       edge, one load at the last edge before the ring side sees the
       acknowledge fall. ``col_ready`` must keep the cut transfer's masks
   * - 99, status request synchronizer's first stage keeps sampling in a
       main reset
     - The status captured after ``rst_n`` reaches the ring one ``ring_clk``
       edge early, so a load at that edge reads zero counters
     - ``main_reset``: counters moved, ``rst_n`` released 1 to 9 cycles before
       a ``ring_clk`` edge, one load at the edge that copies the new capture.
       The read-back must show the counters from before the reset
   * - 90, request synchronizer's second stage keeps sampling in a main reset
     - None, see below
     - Listed survivor

Both ``main_reset`` checks fail only when the release puts a ``ring_clk`` edge
between the fourth and fifth ``clk`` edges after it, which is why the release
is swept over nine cycles. The mutants fail at the step of 4 cycles::

    BENCH FAIL main_reset: 2 errors, first: main_reset transfer cut, released 4 cycles before a ring_clk edge: col_ready 000000000000, the cut transfer loaded 05f597e6d825 and the later load came while it ran
    BENCH FAIL main_reset: 2 errors, first: main_reset capture after the reset, released 4 cycles before a ring_clk edge: partition 0 status 00000000, expected 00000001
    BENCH FAIL ring: 5 errors, first: col_ready f8bccfb09091 after the fourth clk edge from the load, new masks give 039c850074a5 on the changed columns fb204ab0e434

Each new check was also seen to fail on the unchanged RTL with its load moved
one ``ring_clk`` edge later. The cut-transfer load was then taken in all nine
rounds (``col_ready 000000000000 after the repeated transfer``), and the status
load read zero counters in all nine, in every partition. A first version of the
status rounds could offer records only on masked columns, which left some
partitions at zero counters, and passed there with the late load too. The
rounds now offer on enabled columns only.

Mutant 90
~~~~~~~~~

With the second stage of the request synchronizer outside the main reset, that
stage keeps a high request for one more ``clk`` edge after ``rst_n`` falls.
At that edge the main side copies the shadow register, because its
acknowledge is already cleared. Nothing else differs, since the first stage is
still cleared and the two stages are equal again from that edge on.

* If the reset comes after the copy, the extra copy writes the same word. The
  shadow register cannot change while the synchronized request is high,
  because the ring side takes no load until it sees the acknowledge fall,
  which follows the request's fall through both synchronizers.
* If the reset comes in the one cycle between the synchronized request and
  the copy, the mutant copies during the reset, and the unchanged RTL copies
  the same word at the third edge after the main domain leaves its reset,
  because the ring side never saw an acknowledge and still requests.

In the partition the main configuration reaches only ``column_enable``, which
acts through ``col_ready``, and ``col_ready`` stays low until the partition's
registered ``bunch_locked`` is high. A BCR sampled at the first edge out of
reset sets the top's ``bunch_locked`` at that edge (the third after ``rst_n``
rises), the top's partition register at the fourth, the partition's own
register at the fifth, and ``col_ready`` at the sixth. The repeated copy is at
the fifth, so ``col_ready`` reads the same masks either way. In test mode the
reset bypass removes two edges from both paths, so the order stays. The ring
side sees no difference, since the acknowledge is held low through the reset.
No port behaves differently, and the mutant stays a listed survivor.

Top survivor before the registered closing decision
---------------------------------------------------

On the RTL before fa859cd (testbench of commit 0252e69), the survivor left at
the top is ``rtl/merge_unit.sv:169``, ``'!active'`` stuck at 0 in the logic of
``u_merge_unit.age``. ``bunch_locked`` falls only by a main reset, which also
clears the age, so the age is 0 at every lock either way.

Coverage
--------

``signoff run signoff/colgroup.toml --only coverage`` and the same for
``signoff/quokka_eoc.toml`` at commit 0252e69, with the pending rows for
coverage removed:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - colgroup
     - 100% (219 of 219)
     - 100% (87 of 87)
   * - quokka_eoc
     - 100% (692 of 692)
     - 98.3% (282 of 287)

The branches not reached at the top are a block of more than 256 pairs in the
lane framer, the late counter's saturation in the merge unit, and three waits
of the copy for event-queue space. Run with the pending rows still in place,
both levels failed only on those rows (``nothing fails under the pending row
colgroup:coverage: remove the row``), so the rows were removed.

Run time
--------

The bench's eleven runs took 24.2 s together on RTL in the partition's run
(``main_reset`` 6.8 s, ``ring_resets`` 7.9 s), against 17.9 s before. On the
mutated netlist ``main_reset`` takes about 27 s, inside the command's limit of
64 s for one mutant run.

Not checked
-----------

The extra edge that a synchronizer can take in silicon is not checked. The
handshake edges are checked only in RTL simulation, where none of its flops
goes metastable.
