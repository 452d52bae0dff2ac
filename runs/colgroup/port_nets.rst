Partition port nets
===================

The partition's sign-off run of 2026-12-23 failed the slew and capacitance
limits at ss_100C_1v60 on the column ports::

   slew/func/ss_100C_1v60  264 pins over; worst input575/A 1.909 ns (at most 1.5), ANTENNA_1121/DIODE 1.909 ns
   capacitance/func/ss_100C_1v60  29 pins over; worst col_data[523] 410.8 fF (at most 353.4)

Cause
-----

The flow buffers every port before global placement, and the placer then
places the buffer with its loads. For 112 of the 576 ``col_data`` ports of that
run the buffer stood more than 300 um from its pin, up to 1.2 mm. For example,
``col_data[523]`` has its pin at x = 1345 um, in region-column 10, and its
buffer ``input575`` at x = 170 um beside the column's ``record[91]`` and
``record[43]`` registers, which the placer had put in the strip's second
twelfth. The long port net and its antenna diodes then loaded the port.

Runs
----

All runs are from the synthesis with ``memory -nowiden`` (17,853 cells, 90
rows), at 4 threads, to global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Global routing
   * - A
     - an inclusive region per column (receiver and queue) over the upper 50 rows
     - routability inflation +38%
     - not converged after four rounds of 30 extra iterations (13 min), overflow in the lower rows at the packer, encoder and word sender, stopped
   * - B
     - regions for the receivers only, upper 20 rows
     - the placer reverted its routability steps (``GPL-0999 Revert to iter: 362``), inflation +2.2%
     - 7,101 congested cells across the strip after three rounds, stopped
   * - C
     - no regions; each port buffer moved to its pin after repair, then ``repair_design`` again
     - 537 buffers moved, inflation +19.9%
     - 12 overflows after six rounds (``GRT-0116``), met1 75%, met3 71%
   * - D
     - as C, met1 adjustment 0.10 in place of 0.15
     - as C
     - no overflow in one round, setup +0.248 ns and hold +0.041 ns after the global-route repair

Fix
---

Run D's settings were kept (``flow/colgroup/port_buffers.tcl`` and the met1
adjustment in ``flow/colgroup/route_pre.tcl``). Every ``col_data`` buffer now
stands within 100 um of its pin in the placed database. The column registers
themselves still go where the placer puts them, so the net behind each buffer
can be long, and ``repair_design`` buffers it.

The regions of runs A and B would have kept each column under its pins, which
the floorplan asks for, but with the strip at 50% starting utilization the
global router had no room left for them. The region script is not kept.

The strip's horizontal capacity stays the limit. The row lost with the smaller
netlist was enough to turn no overflow into twelve at the former adjustment.
Whether the lower met1 reserve costs detailed-routing time is read from the
next routed run (``runs/colgroup/detailed_route.rst``).
