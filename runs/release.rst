Release record
==============

This record stands for the release of Quokka-EOC to chip integration. Every
entry marked **release run pending** is filled from the release run and from
nothing else. Figures from earlier runs go in the run records they came from,
not here.

Release commit
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - **release run pending**
   * - Commit date (UTC)
     - **release run pending**
   * - RTL freeze commit
     - ``fa859cd``
   * - Tracked files modified in the release checkout
     - **release run pending** (must be none)

Release run
-----------

The release stands on one ``make signoff`` in a fresh clone of the release
commit, with an empty ``build/`` folder and an empty HOME. Run it and then the
hand-off in that clone, and change no file in between::

   git clone REPOSITORY quokka-eoc && cd quokka-eoc && git checkout COMMIT
   HOME=$(mktemp -d) /usr/bin/time -v make signoff > make_signoff.log 2>&1
   make handoff > make_handoff.log 2>&1

.. list-table:: ``make signoff``
   :header-rows: 1

   * - Item
     - Value
   * - Started (UTC)
     - **release run pending**
   * - Wall-clock time
     - **release run pending**
   * - Last line
     - **release run pending**
   * - Threads
     - 12 for detailed routing, 4 for every other step

.. list-table:: Sign-off verdict per level
   :header-rows: 1

   * - Level
     - Verdict
     - Checks failed
     - Rows in ``signoff/pending``
     - Run folder
   * - ``colgroup``
     - **release run pending**
     - **release run pending**
     - **release run pending**
     - ``build/signoff/colgroup``
   * - ``quokka_eoc``
     - **release run pending**
     - **release run pending**
     - **release run pending**
     - ``build/signoff/quokka_eoc``

Copy the last line of each ``signoff run`` and the rows of ``signoff/pending``
that its OPEN verdict rests on. The design is signed off only if both levels
end in SIGNOFF PASS and every script below passes. Otherwise this release goes
out from the best routed database, and the README says that it is not signed
off.

Own scripts
-----------

``make signoff`` runs the first four after both ``signoff run``\ s. ``make
handoff`` runs after it.

.. list-table::
   :header-rows: 1

   * - Command
     - Script
     - Last line
     - Main figures
   * - ``make scan-check``
     - ``checks/scan_shift.py``
     - **release run pending**
     - **release run pending** (chains, lengths)
   * - ``make four-state-check``
     - ``checks/four_state.sh``
     - **release run pending**
     - **release run pending**
   * - ``make flat-timing``
     - ``checks/flat_timing.py``
     - **release run pending**
     - **release run pending** (setup, hold and ``clk`` insertion per session)
   * - ``make ir-total``
     - ``checks/ir_total.py``
     - **release run pending**
     - **release run pending** (drop per rail, both levels added)
   * - ``make handoff``
     - ``flow/common/handoff.py``
     - **release run pending**
     - **release run pending** (files, commit in ``MANIFEST.txt``)

Lane interface
~~~~~~~~~~~~~~

The Integration notes list the lane checks. Take the slacks from the top's
sign-off run and the launch insertion from the flat timing run, in ``func``
and ``ring`` at both corners::

   awk -F'\t' '$1 == "slack" && $6 ~ /^u_serializer\/lane_data/ { if (!($2 in worst) || $5 + 0 < worst[$2]) { worst[$2] = $5 + 0; pin[$2] = $6 } } END { for (side in worst) printf "%s %.3f %s\n", side, worst[side], pin[side] }' build/signoff/quokka_eoc/timing/MODE/CORNER/sta.tsv
   awk -F'\t' '/lane_register/ { if (early == "" || $2 < early) early = $2; if ($2 > early_max) early_max = $2; if (late == "" || $3 < late) late = $3; if ($3 > late_max) late_max = $3 } END { print "early", early, early_max, "late", late, late_max }' build/flat/final/MODE/CORNER/latency_clk.tsv

``max`` is setup and ``min`` is hold. In ``shift`` the first command must print
nothing, because ``test_mode`` holds the lanes at zero.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
     - Launch insertion, early and late
   * - ``func``
     - ss_100C_1v60
     - **release run pending**
     - **release run pending**
     - **release run pending**
   * - ``func``
     - ff_n40C_1v95
     - **release run pending**
     - **release run pending**
     - **release run pending**
   * - ``ring``
     - ss_100C_1v60
     - **release run pending**
     - **release run pending**
     - **release run pending**
   * - ``ring``
     - ff_n40C_1v95
     - **release run pending**
     - **release run pending**
     - **release run pending**

Hand-off script on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` was run on 2026-12-24 on copies of that day's data in a
scratch build folder: the routed partition of ``make signoff`` from an empty
build with its views, the top built again at commit 427e812 (run 18 of the
top's routing record), both sign-off reports and the flat timing reports. The
top's views were written on the way, about 30 s a corner at two threads. It
passed and wrote 31 files, the flat reports and the manifest (387 MB). The
manifest noted that the partition's constraints changed at commit cfc9bd9,
after its sign-off run. Each damaged copy below was restored before the next,
and every run ended in a make error::

   FAIL  build/colgroup/views/colgroup_tt_025C_1v80.spef is missing
   HANDOFF FAIL: 1 failed

   FAIL  build/flat/final/shift/ff_n40C_1v95/hold.rpt is missing
   HANDOFF FAIL: 1 failed

   handoff: build/quokka_eoc/final/quokka_eoc.odb is missing; run make signoff first

   FAIL  build/quokka_eoc/final/quokka_eoc.gds differs from the one that sign-off run build/signoff/quokka_eoc read
   HANDOFF FAIL: 1 failed

   FAIL  build/quokka_eoc/macros/colgroup.lef was not made from build/colgroup/views/colgroup.lef: the top was built on another abstract
   HANDOFF FAIL: 1 failed

The failed runs left no ``build/handoff`` folder. The test also showed that
the top's Liberty has timing arcs at 20 of its 2,448 pins, all on ``ring_clk``
and ``ref_clk``, because ``clk`` starts inside the top. The manifest counts
these arcs for every Liberty of both levels.

Not run
-------

List here every check, corner or step that the release run left out or that
could not run, with the reason. A check that could not run counts as failed.

* **release run pending**

These are not covered by any run of the project and stay open for the release:

* The top's Liberty has no arcs for ``clk``, so the column, command and lane
  interfaces can be timed at chip level only from the top's netlist, SPEF and
  SDC.
* The SRAMs have a typical view only, so every figure that rests on them is an
  estimate.
