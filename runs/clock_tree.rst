Clock tree
==========

Runs 8 and 9 built the core clock's tree on the same placed design (run 5's
flow at 12 lanes), once from a hand-drawn trunk and once from the pin. Run 9's
structure is the one in the flow.

Run 8: hand-drawn trunk
-----------------------

The plan drew the trunk by hand: a root buffer in the clock gap at the south
band's centre line, a second trunk buffer at the north band's, and in each
band one tap buffer per column and one at each end, with every register and
clock gate moved to the tap of its band and stretch of the strip. The tree
builder was then given the twelve tap nets, the 52 gated nets and the two
slow clocks' pins as ``-clk_nets``.

It built a separate, well balanced tree under each net, and did not balance
them against each other. The taps' trees had latencies from 0.49 to 0.79 ns,
and the gated branches, which hang below a leaf of a tap's tree, came up to
1.03 ns later again::

    [INFO CTS-0901]  Latency 492.8 - 499.4 ps, skew 6.6 ps ... clock_tap_north_west
    [INFO CTS-0901]  Latency 775.3 - 788.5 ps, skew 13.2 ps ... clock_tap_north_east
    [INFO CTS-0903] Estimated: skew of clk 1339.7 ps ... hold slack -1285.7 ps
    [INFO CTS-0902] This round changed 0 clock cells and connections.

The tool's own tree repair changed nothing. Setup repair still closed, but
hold repair had to make up the skew with 7,150 cells, 2.71% of the cell area
against the 2% limit. The south band's west tap also had no sink at all.

Run 9: tree from the pin
------------------------

The tree builder grew the whole tree from the ``clk`` pin in the clock gap,
with leaves of at most eight sinks within 60 um and a skew limit of 100 ps.
It balances the gated branches against the rest::

    [INFO CTS-0901]  Latency 1647.3 - 1739.6 ps, skew 92.3 ps, largest slew at a register 101.6 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 261.6 ps apart, over all ways and edges, derates included.

The memories' clock pins were taken off the clock before the tree and hung
afterwards on the tree level that reaches the read register about 0.6 ns
earlier (see the specification, Clock tree).

=================================  =============  =============
Figure, slow corner, estimates     Run 8          Run 9
=================================  =============  =============
Register spread on ``clk``         1.52 ns        0.26 ns
Setup WNS after repair             +0.846 ns      +0.729 ns
Hold cells                         7,150          1,810
Hold cell area, share of cells     2.71%          0.61%
Of which on SRAM inputs            0.57%          0.58%
=================================  =============  =============

The hold cell shares are from ``checks/hold_cells.py`` on each run's
``4_cts.def``. The plan's clock tree section was changed to the tree from
the pin, and the change was reviewed (*Badgerhole-ACQ design review*, K1 to
K3).

Memory offsets after the review
-------------------------------

The review found that the level was aimed at the read register alone and
that nobody measured the offset once the memory's buffer was in. The stage
now aims at the earliest of the read register and the registers behind the
memory's inputs, times each memory at both corners after the buffers are in,
moves a memory short of 0.45 ns one level up, and stops outside 0.45 to
1.0 ns. In the first run with the check, lane 2's bank read 0.415 ns at the
slow corner and the code RAM was also short, because the buffer and its wire
take more than the 0.12 ns allowed. After one move up they read 0.642 and
0.628 ns. In run 11 the least leads on the read and input registers are 0.46
to 0.63 ns at the slow corner and 0.12 to 0.25 ns at the fast corner, from the
stage's estimates.
