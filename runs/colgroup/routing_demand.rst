Partition routing demand
========================

The partition's detailed routing had stopped at 1,446 markers after ten
iterations, with global routing at zero overflow only because met1's
adjustment had been lowered to 0.10. The wire was measured by unit, the causes
found were fixed, and the result was judged at global routing with met1's
adjustment back at 0.30. Detailed routing has not been run on the result.

Wire by unit
------------

``make colgroup-wires`` (``flow/common/wire_report.tcl``) sums each signal
net's half-perimeter by the unit of its driver. Before, on the routed
partition of the clean ``make signoff`` run (commit ``e3a7926``)::

   unit                          nets  length (um)  share   over 300
   u_column_arbiter              7264       228893  26.6%        198
   u_col_queue                   3904       133556  15.5%         30
   input (buffers)                605       118339  13.8%        117
   place (buffers)                403       111147  12.9%        168
   total                                    860425

Two causes were found. The arbiter compared all 66 pairs of the 12 columns'
keys, so every key was drawn to one place. And synthesis (ABC) rebuilt the
row's OR chain of granted records as a balanced tree that paired distant
columns, so global placement put column 10's receiver and queue 1,000 um from
their pins (columns 2 and 10, and 6, 7 and 11, were placed together). The
input buffers at the pins then drove nets across the strip.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Effect
   * - Arbiter ranks in groups of four columns, then the three group winners
       (grants proven equal to the matrix form by
       ``checks/arbiter_equivalence.sh``)
     - ``64ed697``
     - arbiter 7,299 to 4,522 synthesized cells; partition 17,853 to 15,076.
       A single tree of 11 comparators (``4fdc042``) missed setup by 0.45 ns
       after the clock tree and was replaced.
   * - Granted record ORed along a chain inside the column queues, from each
       end towards the encoder
     - ``0a848bd``
     - every column's receiver and queue placed under its own pins;
       input-buffer wire 102 mm to 23 mm at global placement
   * - Column pins spread over the middle of each column's twelfth
     - ``0efa57e``
     - columns 5 and 6 no longer meet at the middle with 5 um between their
       50 pins, where the first run at the restored adjustment overflowed
       (82 overflows, met3 36, met2 22)
   * - met1 adjustment 0.30 (was 0.10), met3 0.10, met4 0.05
     - ``0efa57e``
     - met1 keeps 70% of its capacity for the detailed router

Global routing at commit ``0efa57e`` (partition clock tree of
``runs/colgroup/clock_tree.rst``) ends with no overflow::

   Layer         Resource        Demand        Usage (%)    Total Overflow
   met1             62870         45806           72.86%        0
   met2             50016         29222           58.43%        0
   met3             64236         36968           57.55%        0
   met4             39072          5707           14.61%        0
   Total wirelength: 1188435 um (before: 1,279,515 um at the same adjustments
   with the arbiter change alone, 82 overflows)

Antenna repair
--------------

The global-route check finds 366 nets over the antenna ratio. One round of
repair puts 840 diodes on 332 nets and routes. A second round's 368 more
overflowed the incremental route (GRT-0232), so the partition caps the rounds
at one and leaves the rest to the repair after detailed routing (two rounds,
20 iterations, in ``make colgroup-route``).

The diodes load the nets they protect. After them the granted-record chain
misses setup by 1.515 ns at ``u_tree_encoder/record[35]_reg`` (six hops of
about 130 um through ``nand2_1`` and ``a21oi_1`` cells, slews up to 1.56 ns at
ss_100C_1v60). Before them the repair had met every path (+0.008 ns). Three
attempts at a timing repair after the diodes failed and were dropped:

* ``estimate_parasitics -global_routing`` after the antenna repair stops with
  EST-0104 (inconsistent parasitics state).
* ``repair_timing`` with placement parasitics inside an incremental global
  route crashed in ``detailed_placement`` (signal 11 in
  ``GlobalRouter::addDirtyNet``).
* The same repair followed by a full global route overflowed (GRT-0116).

The cause of the miss
---------------------

With the setup margin (0.3 ns) and the chain reported before the diodes, the
chain met setup by +0.714 ns, and its six nets took 124 to 469 um of global
route for hops of 130 to 190 um. After the round the same nets were longer
(``select_chain[323]``: 538 um for a 170 um hop) and carried 0.08 pF, although
only two of them had a diode. The diodes do not slow the chain by their own
load. They move cells in rows that are full, and the incremental route that
follows detours the nets that cross them. With the margin, the same round
overflowed (GRT-0232).

The fix is to put no diode in at global routing. Jumpers alone (45 on 43 nets)
change only the routes, and the diodes go in after detailed routing, where they
join wires that are already routed (``runs/colgroup/detailed_route.rst``, runs
7 and 8). Global routing then ends with no overflow, setup +0.276 ns and hold
+0.051 ns, and the routed partition's sign-off run has setup and hold met.

What is open
------------

* Three nets over the antenna ratio after three rounds of repair after
  detailed routing (``runs/colgroup/detailed_route.rst``, run 8).
