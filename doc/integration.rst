Integration notes
=================

These notes tell you what the chip around Quokka-EOC must do for the strip to
work as the Specification states. The ports themselves are listed in the
Interface document.

Start-up sequence
-----------------

1. Hold ``rst_n`` and ``rst_ring_n`` low together for at least 400 ns with
   ``ref_clk`` and ``ring_clk`` running. The configuration returns to its
   defaults.
2. Release both resets. ``col_ready`` stays low.
3. Program the ring (below) if the defaults do not suit you.
4. Send BCR on the command bus in the bunch in which the matrix restarts its
   tag at 0. From the next cycle the counter runs, ``col_ready`` rises for
   every enabled column and triggers are taken.

After a main reset alone, repeat step 4. After a ring reset alone, nothing is
needed: the configuration in use is kept and the shadow registers are sent to
the main domain again.

Programming the ring
--------------------

The ring is 160 bits long: the top's segment, then partitions 0 to 3. Shift the
160 bits in with ``ring_load`` low, starting with bit 0 of partition 3 and
ending with bit 31 of the top's segment, then raise ``ring_load`` for one
``ring_clk`` cycle. Every segment takes its configuration word and loads its
status word. Shift 160 more bits to read the status words out on ``ring_out``,
first bit 0 of partition 3. Leave at least 16 ``ring_clk`` cycles between two
loads, because a load during a running transfer is ignored.

Change ``L`` and ``C`` only while no trigger is sent, and send no trigger
within ``C`` bunches after the change, because events that straddle the change
are formed with the new values.

Column bus
----------

Each column's record takes two cycles and needs ``col_ready`` high in the cycle
of beat 0. The port budgets count from the mean clock arrival at the strip's
port registers. The matrix's column drivers must therefore be clocked from the
strip's clock as it arrives in the column-port band, and their launch must lie
within 0.0 to 5.6 ns after that clock.

Serializer macro and supplies
-----------------------------

The macro's ``ref_clk``, ``link_p``, ``link_n``, ``avdd`` and ``avss`` pins go
straight to the pads below the strip. ``avdd`` and ``avss`` are a separate
1.8 V supply that never joins ``VPWR`` and ``VGND``. The strip's ``clk`` is the
macro's ``clk_out``, so ``ref_clk`` must run whenever the strip is to work,
also during reset.

Test
----

Scan uses ``test_clk`` at 20 MHz with ``test_mode`` and ``scan_en`` high. In
test mode the reset synchronizers pass ``rst_n`` and ``rst_ring_n`` straight
through, the clock muxes select ``test_clk`` and the lanes send zero.
