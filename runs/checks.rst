Floorplan, scan and supply checks on bad inputs
===============================================

The project's own checks in ``checks/`` were each run once on a damaged input
to see them fail. The damaged copies were made in a scratch folder from the
placed partition of 2026-12-23 and are not kept.

Floorplan check
---------------

A copy of the floorplan figures with a 30 um channel, a copy of the flow
settings with met5 as the top routing layer, and a database with the pin of
``col_valid[3]`` moved to the bottom edge::

   FAIL  channel 30.0 um at most 20.0 um
   FAIL  pins on their edges and over their columns (1 wrong: ['col_valid[3] on bottom'])
   FAIL  flow routes on met1 to met4
   FLOORPLAN CHECK FAIL: 3 failed

A database with the scan input of the 1,000th scan flop disconnected::

   cut g_column\[1\].u_col_queue/slot_record\[0\]\[26\]_reg
   FAIL  chain 0 runs from scan_in[0] to scan_out[0] through 781 scan flops
   FAIL  every scan flop is on a chain (1794 off: ...)
   FLOORPLAN CHECK FAIL: 2 failed

The first trace of the chains followed the first buffer on a flop's output net,
and on the placed top it lost the chain where placement repair had buffered a
scan net that also fed functional logic. The trace now searches every buffer on
the net for the next scan input.

Supply check
------------

The globally placed partition, before the flow connected the supplies of the
buffers that placement adds::

   FAIL  place1851/VGND has no supply net
   SUPPLY CHECK FAIL: 6722 failed

The scan-stitch and placement-repair hooks now end with ``global_connect``, and
the same check passes on the databases of both levels.
