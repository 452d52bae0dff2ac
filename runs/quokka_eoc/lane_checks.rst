Serializer lane checks in OpenSTA
=================================

The main clock is created on the serializer's output pin
(``create_clock -name clk -period 12.475 [get_pins u_serializer/clk_out]``), and
the macro captures ``lane_data`` with setup and hold arcs whose related pin is
that same output. Every session that reads the macro's Liberty warns about
those arcs::

   [WARNING STA-1214] views/eoc_serializer/eoc_serializer_ss_100C_1v60.lib line 117, timing group from output port.
   [WARNING STA-1214] views/eoc_serializer/eoc_serializer_ss_100C_1v60.lib line 123, timing group from output port.

The warning does not drop the checks. A first session in ``sta`` on a small
netlist (one flip-flop clocked through a buffer from ``clk_out``, driving all 64
lane pins) reported the setup check against the library's 2.0 ns and the hold
check against its 0.5 ns. The placed top (``make quokka_eoc-place``, slow
corner, ideal clocks) reports the same in ``reports/.../lane_checks.rpt``::

   Startpoint: u_lane_framer/lane_register[59]_reg
   Endpoint: u_serializer (rising edge-triggered flip-flop clocked by clk)
     0.647    0.647 ^ u_lane_framer/lane_register[59]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
     1.151    2.597 ^ u_lane_framer/_0961_/Y (sky130_fd_sc_hd__nor2_1)
     0.006    2.604 ^ u_serializer/lane_data[59] (eoc_serializer)
    12.475   12.475   clock clk (rise edge)
    -0.350   12.125   clock uncertainty
             12.125 ^ u_serializer/clk_out (eoc_serializer)
    -2.000   10.125   library setup time
             -2.604   data arrival time
              7.521   slack (MET)

The capture edge sits at ``clk_out`` itself with no latency, so once the tree
is built the launch registers carry the whole insertion delay against it. The
setup slack then shrinks by that insertion, and hold gains by it.

A second clock on the ``ref_clk`` port stops at ``clk_out``. With both clocks
defined, the register in the small netlist was clocked by ``clk`` alone. That
clock satisfies the sign-off check that every clock port of the design
description has a clock.

.. list-table::
   :header-rows: 1

   * - Check
     - Library value
     - Slack at placement (ideal clocks)
   * - Lane setup, slow corner
     - 2.0 ns
     - +7.52 ns (run 5), +7.82 ns (run 6)
   * - Lane hold, fast corner
     - 0.5 ns
     - -0.30 ns

With ideal clocks the hold check has no insertion delay on the launch side, so
it misses by the 0.30 ns that the tree will add many times over. With the
routed tree of top run 24 both checks pass at every corner (+4.409 ns of setup
at ss_100C_1v60 and +0.916 ns of hold at ff_n40C_1v95, Integration notes,
"Lane interface").
