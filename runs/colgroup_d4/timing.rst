Depth-4 partition timing against depth 2
========================================

Partition run 2 at depth 4 signs off with less func margin than release 1.3's
partition run 10 at depth 2: setup +0.234 ns against +0.400 ns at
ss_100C_1v60, and hold +0.028 ns against +0.033 ns at ff_n40C_1v95. Both worst
paths were read in the two sign-off runs' timing reports (``timing/func``) and
timed again in OpenROAD on each run's sign-off database, parasitics and
effective constraints, which gave the sign-off slacks to 0.1 ps. Neither path
has queue logic in it, and neither runs through the part of the partition that
depth 4 added.

Setup on the word bus
---------------------

The worst setup path at both depths runs from a word sender register to its
``word_data`` port through hold-repair delay cells and the port buffer. The
endpoint changed: ``word_data[5]`` at depth 2, ``word_data[28]`` at depth 4
(+1.679 ns at depth 2).

.. list-table::
   :header-rows: 1

   * - Stage (ss_100C_1v60, ns)
     - Depth 2, ``word_data[5]``
     - Depth 4, ``word_data[28]``
   * - Launch clock at the register
     - 2.278
     - 2.294
   * - Clock to Q
     - 0.778
     - 0.757
   * - First delay cell
     - 1.259
     - 1.279
   * - Second delay cell
     - 1.258 (5.9 fF)
     - 1.534 (34.6 fF)
   * - Port buffer
     - 0.496
     - 0.492
   * - Third delay cell
     - 1.396
     - 1.315
   * - Data arrival
     - 7.467
     - 7.671
   * - Required (mean-latency register, 6.6 ns output delay)
     - 7.866
     - 7.905
   * - Slack
     - +0.400
     - +0.234

The loss comes from one net. The second delay cell (``hold2661``, a
dlygate4sd3_1) stayed beside its register while the port buffer that it drives
was placed at the pin, so it drives 95.6 um of wire and takes 0.275 ns more
than the lightly loaded middle cell of the depth-2 path. The word bus also
carries more delay cells at depth 4: 31 of its 34 outputs have three, against
24 at depth 2, and each costs about 1.3 ns at ss for 0.4 ns of hold at ff.
``word_data[28]`` had two at depth 2 and has three at depth 4, with +0.451 ns
of output hold at ff. The partition's mean clock arrival, which the word bus's
output delays count from, rose by 0.019 ns at ff as 6,668 sinks replaced
4,268, which likely took the two-cell version of this bit under the 0.05 ns
hold-repair margin. That last step was inferred from the figures and not
repeated in the flow.

Hold on the column bus
----------------------

.. list-table::
   :header-rows: 1

   * - Stage (ff_n40C_1v95, ns)
     - Depth 2, ``col_data[437]``
     - Depth 4, ``col_data[257]``
   * - Launch, mean-latency register, early
     - 0.781
     - 0.799
   * - Input delay
     - -0.500
     - -0.500
   * - Port net, delay cell, input buffer, wire
     - 0.586
     - 0.594
   * - Capture clock at the receiver register
     - 0.841
     - 0.872
   * - Slack
     - +0.033
     - +0.028

The 5 ps come from clock skew. The capture register's tap buffer drives 81.6 fF
against 76.9 fF at depth 2, so its clock is 0.031 ns later, while the early
launch reference moved by 0.018 ns. The input net is as long as at depth 2
(165 um against 167 um). Both figures sit just under the flow's hold margin of
0.05 ns, within the step of one delay cell.

Not checked
-----------

The ring and shift modes were not compared. Why hold repair gave
``word_data[28]`` a third delay cell was inferred from the slacks and not
traced in the flow's logs.
