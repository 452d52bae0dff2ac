Shift run on the routed netlists
================================

``signoff run signoff/colgroup.toml --only gatesim`` and the same for the top
failed the ``shift`` run on the routed netlists from every start, while it
passed on RTL and on the synthesized netlists. The seed 1 log on the routed
partition::

   [11875000] shift: back to functional mode
   ERROR [cycle 952] col_ready a068e2000000 before the counter is locked
   ERROR [cycle 5810] shift traffic before the test-mode resets: record of column 0 bunch 2 never reached its hit buffer
   ERROR [cycle 8792] partition 1 granted bunch 4 of column 21 at edge 8786 while bunch 2 of column 21 waited
   ERROR [cycle 8800] hit buffer 1 header 00800806 matches no record sent
   BENCH FAIL shift: 12 errors, first: shift traffic before the test-mode resets: record of column 0 bunch 2 never reached its hit buffer

Cause
-----

The scan chains are stitched after synthesis, so only the routed netlists shift
random data into every register while ``test_mode`` and ``scan_en`` are high.
The run left shift mode and waited a few cycles and a ``ring_clk`` edge before
it asserted the resets, and it judged ``col_ready`` and the hit-buffer writes
in those cycles. The shifted-in state raised ``col_ready`` before BCR and sent
words that the top wrote to its SRAMs. The testbench tells a hit buffer from
an event queue by the first write that it sees, so that garbage write took a
hit buffer for an event queue for the rest of the run. Every later record of
that partition was then lost to the scoreboard, also after both resets. On RTL
the registers run on ``test_clk`` from their reset state with idle inputs, so
nothing showed.

Fix
---

The Specification's section on scan now states that no state is kept through
shift mode, that both resets must be applied together before functional use,
and that the outputs have no defined value until they are asserted. The
``shift`` run marks the cycles from the end of shift mode to the main reset as
undefined. In them it does not check ``col_ready`` against the lock, keeps no
``col_ready`` history and takes no SRAM write. After both resets it checks the
sync frames, a burst of records and, new, a status read-back of the counters.
The resets with ``test_mode`` high and ``test_clk`` stopped, and the checks
after them, are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``bench``, RTL, partition and top configurations
     - 11 of 11 runs pass
     - 11 of 11 runs pass
   * - ``gatesim``, partition, synthesized netlist
     - 44 of 44
     - 44 of 44
   * - ``gatesim``, partition, routed netlist
     - 40 of 44 (``shift`` fails from all four starts)
     - 44 of 44
   * - ``gatesim``, top, synthesized netlist
     - 44 of 44
     - 44 of 44
   * - ``gatesim``, top, routed netlist
     - 40 of 44 (``shift`` fails from all four starts)
     - 44 of 44

The new checks were seen to fail on bad inputs. With the top's mutant draw
(mutated RTL of the ``mutants`` check, built with this testbench), every mutant
that the ``shift`` run had caught is still caught. The status read-back after
both resets now catches mutants 7, 15, 21, 93, 105, 106 and 112 (for example
``partition 3 status 00000fff, expected 00000001``), the ``col_ready`` check
catches 12, and the checks in test mode catch 14, 91 and 104 as before.
Mutant 4 (``first_beat[16]`` of one column stuck at 1) no longer fails
``shift``. It is caught by ``workload``, ``least_c``, ``ring_resets``,
``ring`` and ``framing``.

The whole draw of the top (``signoff run signoff/quokka_eoc.toml --only
mutants``) with this testbench catches 29 of 30 and 20 of 20 control mutants,
as before, with the same survivor (``u_merge_unit.late_pending`` never reset).
The partition's draw catches 30 of 30 and 19 of 20, also as before, and its
survivor is still the configuration request's second synchronizer stage never
reset.
