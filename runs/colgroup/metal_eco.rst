Partition metal-only ECO
========================

The metal-only ECO stage changes the function of a released partition layout
without adding, moving, resizing or removing a cell. It takes the released
database with its netlist, the released synthesized netlist and a changed RTL,
and it writes a patched layout as a new flow variant of the partition:

1. The changed RTL is synthesized with the partition's own synthesis
   (``colgroup-synth`` under the change's variant).
2. ``flow/common/metal_eco_cones.py`` flattens both synthesized netlists and
   pairs every register input, clock gate input and output by name. Cones that
   differ in structure are simulated on 1,024 random patterns and, where the
   patterns agree, proved equal with Yosys ``equiv_simple``. What is left has
   changed.
3. Each changed cone is cut at register outputs and ports, and also at nets of
   the released database that are proved to carry the same function or its
   inverse. ABC maps it onto the spare gate types that the database holds,
   once with every type and again without MUX and without XOR. The smaller cut
   is kept for each gate set.
4. ``flow/common/metal_eco.tcl`` assigns each gate to the nearest free spare of
   its type within 100 um of the register that it feeds, taking the first
   mapping that fits. It moves the spare inputs from the cluster's tie nets to
   the cone, moves the register's D pin to the cone's output, lifts dont_touch
   only from what it changes, and routes the changed nets again
   (``global_route -start_incremental`` and ``-end_incremental``,
   ``detailed_route``). It fails if any cell differs from the released database
   or if the ECO adds an antenna violation.
5. ORFS writes the final database, netlist and GDS (``do-6_report do-gds``).

A change that adds or removes a register, touches a clock gate, a reset or an
output port directly, or needs more spares than are free in reach makes the
stage fail with a line that begins ``metal eco: FAILED`` or
``eco cones: FAILED``. No cone can use a spare flip-flop yet.

Running it
----------

You run the stage in a copy of the repository that holds the changed RTL, with
a variant of the change's own::

   make colgroup-eco COLGROUP_VARIANT=eco_fix

By default it starts from ``build/colgroup/final/colgroup.odb`` (with
``colgroup.v`` beside it), ``build/colgroup/synth/colgroup.v`` and the base
variant's ``6_final.sdc``. Set ``COLGROUP_ECO_START``, ``COLGROUP_ECO_SYNTH``
and ``COLGROUP_ECO_SDC`` to start from other copies.

Two targets repeat the rehearsal from committed files. Each builds a scratch
copy under ``COLGROUP_ECO_WORK`` (default ``build/colgroup_eco``) from the
checkout's files, applies its patch there and places the released files at
their usual paths in the copy:

.. list-table::
   :header-rows: 1

   * - Target
     - Patch
     - Expected result
   * - ``colgroup-eco-rehearsal``
     - ``tests/cases/eco_rehearsal.patch``
     - the stage, the GDS and ``signoff run signoff/colgroup_eco.toml --only
       frozen,equiv,routing,antenna,drc,lvs,slack`` from the copy's root
   * - ``colgroup-eco-unmappable``
     - ``tests/cases/eco_unmappable.patch``
     - the stage fails on the spares, and the target fails if it does not

The rehearsal below is ``make colgroup-eco-rehearsal`` in the development
build on partition run 10 of release 1.2 (with its antenna ECO), 2026-12-25.
The first runs of the stage, on a copy of the same run taken before its
antenna ECO, used the same spares and gave the same edits, and failed only the
antenna item on the released net that that ECO later mended.

Rehearsal
---------

The released layout is the partition run with spare cells (33 clusters, each
with one tie cell, two nand2_1, one each of nor2_1, inv_2, mux2_1, xor2_1,
a21oi_1, o21ai_1 and buf_2, and two dfrtp_1). The rehearsal change makes the
word sender send a record's payload words from the last one down. The first
payload index is ``packed_last`` in place of 1, and the index counts down in
place of up. The cone step found exactly the two index registers changed::

   eco cones: 9465 endpoints, 38 differ in structure
   eco cones: 2 endpoints changed their function, 36 restructured ones proved equal
   eco cones: changed: register u_word_sender/word_index[0]_reg D
   eco cones: changed: register u_word_sender/word_index[1]_reg D
   eco cones: 11 nets of the new cones exist in the released database (proved)

Four spares were used, in two clusters:

.. list-table::
   :header-rows: 1

   * - Register
     - Gate
     - Spare
     - Distance to the register (um)
   * - ``u_word_sender/word_index[0]_reg``
     - o21ai_1
     - ``spare_0_o21ai_1_7``
     - 61.9
   * - ``u_word_sender/word_index[1]_reg``
     - xor2_1
     - ``spare_24_xor2_1_5``
     - 71.6
   * - ``u_word_sender/word_index[1]_reg``
     - nand2_1
     - ``spare_24_nand2_1_0``
     - 67.0
   * - ``u_word_sender/word_index[1]_reg``
     - o21ai_1
     - ``spare_24_o21ai_1_7``
     - 71.4

The stage routed 16 nets again: the four new spare outputs (``eco_net_1`` to
``eco_net_4``), the three tie nets that lost a spare input (``spare_0_high``,
``spare_24_high``, ``spare_24_low``), the two old D nets
(``u_word_sender/_319_``, ``u_word_sender/_320_``) and the seven released nets
that the cones now read (``packed_last[1]``, ``packed_valid``, ``net1628``,
``u_word_sender/net1575``, ``u_word_sender/_286_`` and both
``u_word_sender/word_index`` bits). Detailed routing went from 77 markers to 0
in four iterations. Sign-off counts 28 rerouted nets, because the router also
moved 12 neighbouring wires.

Sign-off of the ECO layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Report line
   * - frozen
     - pass
     - base_layers, ports, pins, outline and clock_tree: 0 changes; cells added,
       removed, resized and moved: 0
   * - equiv
     - pass
     - 4354 of 4354 registers' next states proved equal to the synthesised
       netlist
   * - routing
     - pass
     - 0 of 19451 signal nets open, 0 violations, 0 shorts
   * - antenna
     - pass
     - no net breaks an antenna rule
   * - drc
     - pass
     - ran 236 KLayout rules, 0 violations
   * - lvs
     - pass
     - compared 51406 instances, 20344 nets and 660 ports
   * - slack
     - pass
     - 60 of 60 items, worst setup 0.401 ns (ss_100C_1v60), worst hold
       0.033 ns (ff_n40C_1v95)

The stage counted no antenna violation before or after its edits::

   metal eco: antenna violations: 0 in the released layout, 0 after the ECO

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - After the ECO
   * - Wire length (um)
     - 856,197
     - 856,980
   * - Vias
     - 157,701
     - 157,768
   * - Worst setup slack (ns)
     - 0.400
     - 0.401
   * - Worst hold slack (ns)
     - 0.0325
     - 0.0325
   * - ``word_index[0]_reg/D`` setup, ss_100C_1v60 (ns)
     - 8.251
     - 8.255
   * - ``word_index[1]_reg/D`` setup, ss_100C_1v60 (ns)
     - 7.901
     - 9.070
   * - ``word_index[0]_reg/D`` hold, ff_n40C_1v95 (ns)
     - 0.382
     - 0.424
   * - ``word_index[1]_reg/D`` hold, ff_n40C_1v95 (ns)
     - 0.430
     - 0.495

The whole target took 8 min 7 s with 4 threads, beside two other runs. In the
first runs, synthesis took 20 s and the cone step 9 s, and the OpenROAD
session 3 min, of which pin access took 1 min 44 s and detailed routing 1 min.
The final report and GDS took 1 min, and sign-off about 4 min, most of it DRC.
The per-register slack rows in the table above come from those first runs.

A change beyond the spares
--------------------------

``tests/cases/eco_unmappable.patch`` loads the header word as the sum of the
first two packed words, which changes all 32 ``word_data`` registers through a
32-bit adder. The cone step mapped each bit (up to 105 gates for bit 31), and
the layout step failed on the first register, before any edit::

   metal eco: FAILED: u_word_sender/word_data[0]_reg cannot be mapped onto free spares in reach;
   mapping 1: the nearest free mux2_1 for gate 4 (spare_29_mux2_1_4) is 106.6 um away, beyond the 100 um reach;
   mapping 2: the nearest free o21ai_1 for gate 10 (spare_1_o21ai_1_7) is 107.3 um away, beyond the 100 um reach;
   mapping 3: the nearest free o21ai_1 for gate 20 (spare_1_o21ai_1_7) is 107.3 um away, beyond the 100 um reach
   colgroup-eco-unmappable: the stage failed as expected

``make colgroup-eco-unmappable`` on run 10 with its antenna ECO gave the same
lines. The target took 53 s. To see the target itself fail, it was run once on the
rehearsal patch (``COLGROUP_ECO_FAILING=rehearsal``, in a separate work folder).
The stage mapped the change onto the same four spares, and the target stopped
after 4 min 40 s::

   colgroup-eco-unmappable: the stage passed a change that the spares should not hold

Not checked
-----------

Only the seven sign-off checks above were run on the ECO layout. The bench,
gate simulation, structure, crossings, electrical, parasitics and the other
checks were not, and the bench was not run on the changed RTL. The cells that
drove the old D nets (``u_word_sender/_319_`` and ``u_word_sender/_320_``) stay
in place and now drive nothing. The stage compares antenna violations by net
name only, and it measures reach between cell centres. A register stage on a
spare dfrtp_1 and a change at an output port are not supported, so both fail in
the cone step.
