Release 1.0.1
=============

Release 1.0.1 closes the open items of release 1.0 where it could. One of
them, the proof for mutation survivor 102, turned up a fault in the ring
node, and the fix changed the RTL. The block therefore went through the
whole flow and the whole sign-off again (runs 21 to 23).

Ring reset during a code write
------------------------------

A ring reset that met a code write in the two core cycles before the loader
took it started a search, because the ring node reset ``cmd_kind`` to START
while the request still sat in the core's synchronizer. The kind is now a
register without reset that changes only when the node sends a command, and
the ``ring_reset`` run checks that no step of its code sweep starts a
search. ``bench_mutants.rst`` (Ring reset during a code write) has the
cause, the checks and their failure on the released node. The interface
specification now also states what a caught ABORT does and that
``CORE_RESET`` shows for a few ring cycles after a ring reset, which the
design did before and the specification had left out.

Memory clock taps
-----------------

The RTL change moved every cell, and the tree builder made a shallower
core clock tree than before: latency 1.70 to 1.82 ns against 2.03 to
2.14 ns. The clock tree stage then stopped on its own check, with two banks
short of the 0.9 ns memory clock lead at the slow corner::

    g_column\[0\].g_lane\[0\].u_lane.u_bank.u_sram   clknet_0_clk   0.780  0.259
    g_column\[3\].g_lane\[9\].u_lane.u_bank.u_sram   clknet_0_clk   0.782  0.245
    Error: cts.tcl, 276 memory clock offsets outside 0.9 1.4 ns at the slow corner

Both had been moved up to the root, whose driver sits near the clock pin,
so the lead that the earlier level gave was lost again on the long wire to
the end of the block. The stage picked each memory's level by a fixed guess
of 0.25 ns for its tap, wire and buffer, and then moved short memories one
level up at a time without checking that the move helped.

The stage now times every level of each memory's branch that has room under
the fanout limit, with the tap as ``sg13g2_buf_8`` or ``sg13g2_buf_16`` and
with or without a relay buffer halfway to the memory, and keeps the choice
whose slow-corner lead lies in the window nearest 1.1 ns. A second pass
settles each choice against the taps that the others added to shared levels.
The root level had room for only six taps, so the clock pin's own net, which
drives only the root buffer, now counts as a level too. With the search but
without that level, bank 9 and the code RAM still ended at 0.857 and
0.851 ns. With it every memory lies in the window:

=============  ===============  ========  ========  =============================
Memory         Level            Slow      Fast      Tap
=============  ===============  ========  ========  =============================
bank 0         ``clk``          1.127 ns  0.451 ns  ``sg13g2_buf_16``, relay
bank 1         ``clknet_0``     1.138 ns  0.537 ns  ``sg13g2_buf_8``, relay
bank 2         ``clk``          1.098 ns  0.441 ns  ``sg13g2_buf_8``
bank 3         ``clknet_0``     1.112 ns  0.449 ns  ``sg13g2_buf_16``
bank 4         ``clknet_1_1_0`` 1.105 ns  0.474 ns  ``sg13g2_buf_16``, relay
bank 5         ``clknet_1_1_0`` 1.101 ns  0.470 ns  ``sg13g2_buf_16``, relay
bank 6         ``clknet_0``     1.128 ns  0.486 ns  ``sg13g2_buf_16``
bank 7         ``clknet_1_0_0`` 1.114 ns  0.485 ns  ``sg13g2_buf_8``, relay
bank 8         ``clknet_1_0_0`` 1.090 ns  0.471 ns  ``sg13g2_buf_8``
bank 9         ``clk``          1.117 ns  0.431 ns  ``sg13g2_buf_16``, relay
bank 10        ``clknet_1_0_0`` 1.086 ns  0.466 ns  ``sg13g2_buf_16``
bank 11        ``clknet_0``     1.118 ns  0.451 ns  ``sg13g2_buf_16``
code RAM       ``clknet_0``     1.079 ns  0.483 ns  ``sg13g2_buf_8``, relay
=============  ===============  ========  ========  =============================

These are the stage's own figures with placement parasitics. The stage
took five minutes on six threads with the search. The rest of the flow ran unchanged:
the router left no violation, and the flow's extraction after the ECO gave
+0.272 ns setup and +0.076 ns hold, against +0.571 and +0.085 ns on the
release 1.0 layout.
