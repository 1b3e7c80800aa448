Badgerhole-ACQ integration notes
================================

``acq`` is the GNSS acquisition correlator bank of the receiver, delivered as
one flat hardened block on IHP SG13G2. It sits in the strip between the
tracking channels to the north and the CPU subsystem to the south, with its
long edges facing them. Samples come in on the west edge from the RF
decimator, the peak reports leave on the north edge for the tracking
channels, and the chip's register ring enters on the south edge and leaves on
the north edge. The east edge has no pins.

RTL freeze has been declared, and the outline is frozen (*Badgerhole-ACQ
specification*, Floorplan). The figures below come from the final layout of
the frozen design at twelve lanes, built from commit ``41621f1``, and from the
reports of sign-off run 21 on it. The views that the chip reads were
generated from that layout. It replaces the layout of release 1.0 (commit
``e9fe512``). The ring node now holds its command kind through a ring reset,
and the clock tree stage picks the memory clock taps by timing each level, so
the whole layout was built again.

Release 1.3
-----------

Release 1.3 changes nothing at the pins and two behaviours on the ring and
the peak link (*Release 1.3: block discards and the result commit*). The
core now discards blocks while a report waits on ``pk_ready``, so a search
gets the first block that completes after its START however long the
previous report was held, and a START repeated while refused no longer
ends in ``OVERRUN``. After a search the ring domain copies the results three
ring cycles before ``ACTIVE`` falls, and records ``CORE_RESET`` with zero
results if it sees a core reset in those cycles, so ``ACTIVE`` falls three
ring cycles later than in release 1.2 and the result registers are to be read
once it reads 0 (*Badgerhole-ACQ interface*, Searches). Software that polls
``ACTIVE`` before it reads the results needs no change.

The layout is release 1.2's with 25 cells added and 7 removed beside the
ring node and the sequencer at the south-east, and the netlist update
rewired 53 nets. The abstract is the same file, and the timing views were
written again. Their timing tables differ from release 1.2's by at most
0.006 ns (the minimum period of ``ring_clk``), and the clock trees are
release 1.2's.

Release 1.2
-----------

Release 1.2 changes one figure of the peak report and nothing at the pins.
The noise sum (words 18 and 19, and ``RES_NOISE_0`` to ``RES_NOISE_2``) now
leaves out the eight peaks (*Badgerhole-ACQ interface*, Arithmetic), so a
receiver that took the peaks back out itself must stop doing so. The
report starts ten core cycles later than in release 1.1 (1,236 cycles from
the last sample on the sustained workload, against the limit of 1,398).
Every port, its budget, the outline, the pins and the abstract are those of
release 1.1, and the LEF is the same file. The layout is release 1.1's with
599 cells added and 24 removed at the east end (*Release 1.2: noise sum
without the peaks*), so the timing views in ``views/`` were written again
from it. Their port delays differ from release 1.1's by at most 0.034 ns
and their output transitions by at most 0.11 ns (``ring_out``, whose wires
at the east end the router moved aside), and the minimum period of ``clk``
rises from 6.76 to 6.96 ns with the ECO's worst path. Release 1.2's clock
arrivals were within 1 ps of release 1.1's.

Outline
-------

The outline is the one derived at RTL freeze, at 62% utilization and 3.5:1.
The numbers are those of the final DEF, measured from the die's lower left
corner, which is also the origin of the LEF abstract.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         4,825.44 x 1,391.04 um (3.47:1)
Core                        4,810.08 x 1,375.92 um, from (7.68, 7.56)
                            to (4,817.76, 1,383.48)
Site grid                   364 rows of 10,021 sites (3.78 x 0.48 um)
Orientation in the chip     R0 only
North edge                  tracking channels
South edge                  CPU subsystem
West edge                   RF decimator
East edge                   no pins
==========================  ==========================================

The block must be placed in R0. A mirrored placement would swap the north and
south pins or move the sample pins away from the decimator. The LEF
obstructions cover the whole outline on Metal1 to Metal5 and on TopMetal1.
The chip can route over the block on TopMetal2 alone, and the block draws
nothing there.

Pins
----

The block has 85 signal pins and the two supply pins. The north and south
pins are on Metal2, 0.20 um wide and 0.72 um deep, and the west pins on
Metal3, 0.72 um deep and 0.20 um wide, and each pin touches the die edge.
Because the banks block all signal layers across their rows, the north and
south pins lie where there is no bank, at the east end or in the gap between
columns 1 and 2 (x = 2,030.56 to 2,224.32 um).

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 26 12

   * - Interface
     - Ports
     - Edge
     - Span of the pin centres (um)
     - Clock
   * - Samples
     - ``smp_clk``, ``smp_rst_n``, ``smp_valid``, ``smp_i[3:0]``,
       ``smp_q[3:0]``
     - west
     - y = 375.06 to 424.62
     - ``smp_clk``
   * - Peak report
     - ``pk_valid``, ``pk_data[31:0]``, ``pk_ready``
     - north
     - x = 4,043.04 to 4,121.76
     - ``clk``
   * - Ring out
     - ``ring_out[8:0]``
     - north
     - x = 4,152.48 to 4,263.84
     - ``ring_clk``
   * - Ring in
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[8:0]``
     - south
     - x = 4,007.52 to 4,257.12
     - ``ring_clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - x = 4,008.48 to 4,816.80
     - each chain's clock
   * - Core clock
     - ``clk``, ``rst_n``
     - south
     - x = 2,141.28 and 2,142.24
     -

The position of each pin is in `Pin positions`_ at the end of this
document.

The pins keep the edges, layers and regions of release 1.0, but 75 of the 85
signal pins moved within their regions. The pin placer chooses each pin's
slot in the floorplan stage from the synthesized netlist, which changed with
the ring node. The chip must therefore take the new LEF view and pin table,
and must not keep the pin positions of release 1.0. The regions are y =
374.96 to 424.96 um on the west edge, x = 4,007.04 to 4,817.76 um at the east
end of the north and south edges, and x = 2,112.44 to 2,142.44 um for ``clk``
and ``rst_n``.

From release 1.1 on, the pins are held where release 1.0.1 placed them. The
floorplan places every pin from ``flow/pins_release_1_0_1.txt``, which was
written once from that release's final DEF by ``flow/pin_list.py``, and
``make check-views`` fails if a pin of the new LEF has moved, changed size or
layer, or is missing or extra. The chip can therefore keep release 1.0.1's
LEF and pin table.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
is joined to ``VDD`` inside. The supply pins are the vertical TopMetal1
straps of the block's grid, and the chip's horizontal TopMetal2 straps cross
and feed them.

===================================  =======================================================
Item                                 Value
===================================  =======================================================
TopMetal1 straps                     3.28 um wide, y = 7.34 to 1,383.70 um
``VDD`` strap centres                x = 17.68 + 60k um, 81 straps up to 4,817.68 um
``VSS`` strap centres                x = 47.68 + 60k um, 80 straps up to 4,787.68 um
Assumed TopMetal2 ``VDD`` straps     horizontal, centres at y = 25 + 100k um
Assumed TopMetal2 ``VSS`` straps     horizontal, centres at y = 75 + 100k um
Feed points at the crossings         1,134 on ``VDD`` and 1,120 on ``VSS``
===================================  =======================================================

The two nets alternate every 30 um along the block, which gives each net one
strap every 60 um. The chip grid must cross the block with one ``VDD`` and
one ``VSS`` strap every 100 um or closer, and must reach all TopMetal1
straps. The sign-off feeds each rail only at the crossings above, which
``flow/power_sources.py`` writes from the final DEF into
``signoff/acq_power.toml``. A coarser chip grid feeds fewer points than the
block was checked with.

The static IR drop limit is 3% per rail from the chip's supply to any cell in
the block, and it is split between the two grids:

=========================================================  =====
Share                                                      Limit
=========================================================  =====
Block grid, from the TopMetal2 crossings to any cell       2%
Chip grid, from its supply to the TopMetal2 crossings      1%
=========================================================  =====

The sign-off holds the block grid to its 2% as a goal. The drop near the
macros is an estimate, because the SRAMs' power comes from their Liberty
models.

Clocks
------

The three clocks are asynchronous to each other, and none is divided or
generated inside the block. ``smp_clk`` must be the RF decimator's clock at
the pin, because the samples are timed against it.

=============  ================  ===============  ==================
Clock          Functional        Scan shift       Setup uncertainty
=============  ================  ===============  ==================
``clk``        7.692 ns          40 ns            0.231 ns
``smp_clk``    61.095 ns         40 ns            1.833 ns
``ring_clk``   40 ns             40 ns            1.2 ns
=============  ================  ===============  ==================

Each clock pin feeds a separate tree. The insertion delay below runs from
the clock pin to the clock pins of the block's registers, with an ideal edge
at the pin, as the timer gives it on the final DEF. A register's figure lies
midway between its early and late arrival under the 5% on-chip variation,
and min, mean and max are taken over the registers. Clock gates and SRAMs
are left out, as they are when the port budgets are set. The parasitics are
those of the hand-off SPEF of each corner, extracted from the final layout
with the flow's extraction, which takes the maximum capacitance at the slow
corner (1.08 V, 125 C) and the minimum at the fast corner (1.32 V, -40 C).

============  ======  =========  ========  =========  ========
Clock         Corner  Registers  Min (ns)  Mean (ns)  Max (ns)
============  ======  =========  ========  =========  ========
``clk``       slow    22,767     2.276     2.425      2.533
``clk``       fast    22,767     0.982     1.052      1.128
``smp_clk``   slow    795        0.886     0.903      0.920
``smp_clk``   fast    795        0.369     0.396      0.405
``ring_clk``  slow    1,081      0.975     0.990      1.002
``ring_clk``  fast    1,081      0.433     0.440      0.450
============  ======  =========  ========  =========  ========

These figures are release 1.3's, from ``make eco-1-3-clock-arrivals``
(``flow/clock_arrivals.tcl``) on release 1.3's final layout, which reads the
hand-off SPEF and constraints in the timer. The trees are release 1.2's, and
only the ring clock gained a register, the node's new end count bit. Release
1.1's (runs 26 to 28) had 22,761 core registers and a mean of 2.424 and
1.051 ns. The clock gates of release
1.1 made the core clock's tree about 0.45 ns deeper than release 1.0.1's
(1.771 ns mean at the slow corner), and evening out the routed tree for its
skew limit added about 0.19 ns more. The port budgets count from the mean arrival
(`Port budgets`_), so the chip sees the same budgets at the pins.

Counted from the input of the closure's ``sg13g2_buf_8`` driver instead,
each mean is 0.05 to 0.11 ns larger at the slow corner. The 13 SRAM clock
pins are taken off the tree and arrive early on purpose (*Badgerhole-ACQ
specification*, Memories), at 1.062 to 1.216 ns at the slow corner and 0.492
to 0.569 ns at the fast corner. These arrivals are estimates, because they
rest on the SRAMs' Liberty models.

The Liberty views carry the whole tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, indexed by the transition at
the pin, and these arcs include the SRAMs.

The block was closed with each clock pin driven by ``sg13g2_buf_8``, the
other inputs by ``sg13g2_buf_2``, and a load of 20 fF on each output. A weaker driver
or a heavier load must be timed at the chip level.

Port budgets
------------

A budget is the time that the chip may take outside the block. It counts
from the mean clock arrival at the block's registers of the port's clock,
not from the clock pin. The constraints set each budget as an input or output
delay with a reference pin, which is the register whose arrival lies nearest
that mean. The sign-off's SDC procedure ``at_mean_arrival`` chooses it, and
``constraints/acq_common.sdc`` sources that procedure. The minimum delay is
0 ns on all budgeted ports.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Ports
     - Clock
     - Functional
     - Scan shift
     - Margin inside the block, slow corner
   * - ``pk_ready``
     - ``clk``
     - 3.5 ns input
     - 3.5 ns input
     - 1.757 ns
   * - ``pk_valid``, ``pk_data[31:0]``
     - ``clk``
     - 3.5 ns output
     - 3.5 ns output
     - 1.679 ns
   * - ``ring_in[8:0]``
     - ``ring_clk``
     - 16 ns input
     - 16 ns input
     - 21.536 ns
   * - ``ring_out[8:0]``
     - ``ring_clk``
     - 16 ns output
     - 16 ns output
     - 20.396 ns
   * - ``smp_valid``, ``smp_i[3:0]``, ``smp_q[3:0]``
     - ``smp_clk``
     - 27 ns input
     - 27 ns input
     - 25.097 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the chain's clock
     - 40% of the period, ``scan_out`` a false path
     - 16 ns input and output
     - 1.831 ns (functional)

The margin is what the block leaves of the period when the chip takes exactly
its budget, read from the slow Liberty view by ``make check-views`` in run 21.
A chip path may overrun its budget by that much. For the scan ports it is
given at the functional budget on ``clk``, which is the tighter one.

For the chip this means that the registers that face these ports should see
the clock edge when the block's registers see it. The chip's tree should
therefore reach each of the block's clock pins one mean insertion delay (see
`Clocks`_) ahead of those registers. An output then reaches the pin at most
the period less the budget after that common edge, and the chip has the budget
for its wiring, its logic and the setup of its register. An input must reach
the pin within the budget after the common edge. If the chip's registers are
clocked later than the block's, the difference is added to the budget of the
block's outputs and comes off that of its inputs, and the other way round for
an earlier clock. Hold counts from the same edge. The block's outputs change
no earlier than that edge and its inputs may change at it, and the chip's path
must cover the hold of its capturing register. A later chip clock makes that
hold harder by the difference.

As an example, take the peak link at the slow corner. The chip's tree reaches
``clk`` 1.771 ns before the registers on the tracking channels' side.
``pk_data`` then leaves the pin at most 7.692 - 3.5 = 4.192 ns after their
edge, and the chip has 3.5 ns to bring it to its register, including that
register's setup. The block's side already allows for the setup uncertainty.
At the fast corner the block's mean is 0.825 ns, and the chip's tree should
follow it there as well, or the chip's timing must show that the offset is
covered.

The chip need not allow for the spread of the block's registers about the
mean (min to max in the table above), which the block's timing already
covers.

The resets are asynchronous inputs. Each is timed from the pin to its
synchronizer and to the flag flops of the other domains within one core
period (7.692 ns), without clock latency and with no hold check. In shift it
reaches the registers of its domain directly. ``scan_en`` and ``test_mode``
are static in each mode and held by case analysis.

Liberty views
~~~~~~~~~~~~~

``acq_slow.lib`` (1.08 V, 125 C) and ``acq_fast.lib`` (1.32 V, -40 C, the
SRAMs at -55 C) are timing models of the block in the functional mode, each
written at one corner from the final layout and the hand-off SPEF. They are
written without the closure's driving cells. The chip therefore times its
drivers into the block's pins itself, and the arcs are read at the
transition and load that the chip gives. The clock-to-output and setup arcs
include the block's insertion delay, and a chip-level timing run with the
views times the port paths in full, with the budgets serving for planning.
The early times stand in the arcs that carry an ``sdf_cond``, as a comment
at the head of each view says. Paths through the SRAMs inside the models are
estimates, since they rest on the SRAMs' Liberty models.

Resets
------

``rst_n``, ``smp_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously, and may come in any order and at any time. The chip needs no
synchronizer for them, because their release is synchronized inside the
block. Each must be held low for at least 500 ns, whatever its source, and
the clocks may run or stop meanwhile. In functional mode, the first two
rising edges of its clock after a reset rises take nothing at the domain's
ports.

=================  ===============  =================================================================
Reset              Domain           Effect when asserted alone
=================  ===============  =================================================================
``rst_n``          ``clk``          The core clears, ``pk_valid`` falls and a report in progress is
                                    cut short. A pending ring command is dropped, the code RAM must
                                    be loaded again, and a running search ends as ``CORE_RESET``.
                                    The sample domain keeps its blocks.
``smp_rst_n``      ``smp_clk``      The block buffers and the block number clear. A running search
                                    ends as ``SMP_RESET``.
``ring_rst_n``     ``ring_clk``     The ring registers and results clear, and ``ring_out`` is 0, so
                                    the ring is broken at this node until the reset rises. A search
                                    past its configuration copy runs on and reports on the peak link,
                                    and one caught in the copy ends as ``TORN``.
=================  ===============  =================================================================

The full rules are in *Badgerhole-ACQ interface*, Resets. In test mode the
reset synchronizers are bypassed, the tester drives the resets directly, and
a port can take input at the first edge after its reset rises.

Register ring
-------------

The node copies each symbol from ``ring_in`` to ``ring_out`` two
``ring_clk`` cycles later, which adds two cycles to the ring's loop
latency. The node's ring address is the parameter ``NODE_ADDRESS`` of
``acq``, whose default is ``8'h51`` (*Badgerhole-ACQ interface*, Ports). It
is fixed when the block is synthesized. The chip's ring address map must use
the delivered value, or the block is rebuilt with another one.

Test
----

All flip-flops are scan flops, and the block has eight scan chains. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays inside one
clock domain and needs no lockup latch, and the block has none.

=====  ============  =========  ===============================================
Chain  Clock         Registers  Place
=====  ============  =========  ===============================================
0      ``clk``       3,793      column 0
1      ``clk``       3,794      columns 0 and 1
2      ``clk``       3,793      columns 1 and 2
3      ``clk``       3,794      columns 2 and 3
4      ``clk``       3,793      column 3 and the east end
5      ``clk``       3,800      east end
6      ``smp_clk``   795        sample front end and its reset synchronizer
7      ``ring_clk``  1,081      ring node, its reset synchronizer and flags
=====  ============  =========  ===============================================

The chains hold 24,643 registers in release 1.3 (``build/eco_1_3/netlist/scan_chains.txt``). To shift, the tester holds ``scan_en`` and
``test_mode`` high and runs all three clocks at 25 MHz, the rate at which the
shift mode was timed. In functional mode the chip holds ``scan_en`` and
``test_mode`` low and ignores ``scan_out``, which follows the last register
of each chain and is a false path in that mode. Only the functional and shift
modes are timed. Capture with ``test_mode`` high is not timed as a separate
mode.

The SRAMs are not on the chains. Their BIST pins are tied off
(``A_BIST_EN``, ``A_BIST_CLK`` and the other BIST inputs low), their bit mask
``A_BM`` is tied high and their ``A_DLY`` pin is tied high, in
``acq_bank_sram`` and ``acq_code_sram``. The block offers no memory test
access, and a chip memory test cannot reach the 13 macros.

Power
-----

Power on the sustained workload of the testbench, over its search, is
185.6 mW at the typical corner (1.20 V, 25 C) on the final layout, as the
sign-off's power check gave it in run 21. The figure is an estimate, because
the SRAMs' share comes from their Liberty models.

Hand-off
--------

``make handoff`` builds the views from the final routed database into
``build/acq/handoff``. ``views/`` holds the committed LEF and Liberty views,
which ``make views`` copies from there. ``make check-views`` holds the LEF,
Liberty, SDC and netlist views to the layout, the port budgets and the
restricted cell list.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - File
     - Content
     - Built by
   * - ``acq.gds``
     - the full layout of the block
     - ``make gds``, ``make handoff``
   * - ``acq.lef``
     - abstract with the outline, the pins and their antenna figures, the
       supply straps and the obstructions
     - ``make handoff``
   * - ``acq_slow.lib``, ``acq_fast.lib``
     - timing models at the slow and fast corners
     - ``make handoff``
   * - ``acq_slow.spef``, ``acq_fast.spef``
     - parasitics of the routed block at each corner
     - ``make handoff``
   * - ``acq.v``
     - the routed netlist
     - ``make final``, ``make handoff``
   * - ``acq_func.sdc``, ``acq_shift.sdc``
     - the block's constraints of each mode
     - ``make handoff``
   * - ``approved_cells.txt``, ``removed_cells.txt``, ``make_cell_list.py``
     - the restricted cell list, the cells removed, and the script that
       writes both from the installed PDK
     - ``make cell-list``, ``make handoff``
   * - ``reports/acq_slow_ports.txt``, ``reports/acq_fast_ports.txt``
     - mean register clock arrival and output arrivals, read by the view
       check
     - ``make handoff``
   * - ``views/acq.lef``, ``views/acq_slow.lib``, ``views/acq_fast.lib``
     - the committed copies
     - ``make views``
   * - ``signoff/acq_power.toml``
     - the feed points at the TopMetal2 crossings
     - ``make power-sources``

The timer writes the SDC files after it has read the constraints. They read
without the sign-off's SDC procedures, and their reference pins were chosen
with the slow corner's parasitics.

The LEF pins carry ``ANTENNAGATEAREA`` on the inputs and ``ANTENNADIFFAREA``
on the outputs, taken from the layout by ``flow/lef_antenna.py``. Each is
the gate or diffusion area of the cells that the port's net reaches, given on
the highest layer of that net. No input carries a diffusion area, because the
layout has no antenna diode. The chip's antenna check must count these areas
with the chip's wiring to the pins.

The block's routed netlist and GDS cell references contain only cells on the
approved cell list. The chip's cells must follow the same list if a
chip-level audit that includes the block is to find no off-list cell.

Pin positions
-------------

The table gives the centre of each signal pin, in um from the die's lower
left corner, ordered along each edge (west from south to north, north and
south from west to east). It was generated by ``flow/pin_table.py`` from the
final DEF of the layout built from commit ``41621f1``, and ``make pin-table``
rebuilds it.

.. Pin table, generated by flow/pin_table.py from the final DEF.
   Made from the final layout of commit 26ad9bb (build/acq/6_final.def).
   Die 4,825.44 x 1,391.04 um, 85 signal pins (11 west, 43 north, 31 south).
   Do not edit by hand; run flow/pin_table.py with --update again.

===========  ======  =====  ======  =========  =========
Pin          Dir     Edge   Layer      x (um)     y (um)
===========  ======  =====  ======  =========  =========
smp_i[3]     input   west   Metal3      0.360    375.060
smp_rst_n    input   west   Metal3      0.360    375.900
smp_q[2]     input   west   Metal3      0.360    376.740
smp_clk      input   west   Metal3      0.360    418.740
smp_i[0]     input   west   Metal3      0.360    419.580
smp_i[1]     input   west   Metal3      0.360    420.420
smp_i[2]     input   west   Metal3      0.360    421.260
smp_q[0]     input   west   Metal3      0.360    422.100
smp_q[1]     input   west   Metal3      0.360    422.940
smp_q[3]     input   west   Metal3      0.360    423.780
smp_valid    input   west   Metal3      0.360    424.620
pk_data[30]  output  north  Metal2  4,043.040  1,390.680
pk_data[31]  output  north  Metal2  4,044.000  1,390.680
pk_data[12]  output  north  Metal2  4,049.760  1,390.680
pk_data[10]  output  north  Metal2  4,055.520  1,390.680
pk_data[15]  output  north  Metal2  4,063.200  1,390.680
pk_data[14]  output  north  Metal2  4,064.160  1,390.680
pk_ready     input   north  Metal2  4,065.120  1,390.680
pk_valid     output  north  Metal2  4,066.080  1,390.680
pk_data[29]  output  north  Metal2  4,067.040  1,390.680
pk_data[16]  output  north  Metal2  4,068.000  1,390.680
pk_data[20]  output  north  Metal2  4,068.960  1,390.680
pk_data[7]   output  north  Metal2  4,071.840  1,390.680
pk_data[4]   output  north  Metal2  4,072.800  1,390.680
pk_data[25]  output  north  Metal2  4,073.760  1,390.680
pk_data[9]   output  north  Metal2  4,076.640  1,390.680
pk_data[5]   output  north  Metal2  4,077.600  1,390.680
pk_data[24]  output  north  Metal2  4,079.520  1,390.680
pk_data[18]  output  north  Metal2  4,080.480  1,390.680
pk_data[27]  output  north  Metal2  4,083.360  1,390.680
pk_data[13]  output  north  Metal2  4,084.320  1,390.680
pk_data[19]  output  north  Metal2  4,086.240  1,390.680
pk_data[22]  output  north  Metal2  4,092.000  1,390.680
pk_data[28]  output  north  Metal2  4,092.960  1,390.680
pk_data[23]  output  north  Metal2  4,093.920  1,390.680
pk_data[26]  output  north  Metal2  4,094.880  1,390.680
pk_data[17]  output  north  Metal2  4,096.800  1,390.680
pk_data[11]  output  north  Metal2  4,097.760  1,390.680
pk_data[21]  output  north  Metal2  4,098.720  1,390.680
pk_data[1]   output  north  Metal2  4,099.680  1,390.680
pk_data[2]   output  north  Metal2  4,114.080  1,390.680
pk_data[8]   output  north  Metal2  4,116.000  1,390.680
pk_data[6]   output  north  Metal2  4,116.960  1,390.680
pk_data[0]   output  north  Metal2  4,117.920  1,390.680
pk_data[3]   output  north  Metal2  4,121.760  1,390.680
ring_out[1]  output  north  Metal2  4,152.480  1,390.680
ring_out[2]  output  north  Metal2  4,176.480  1,390.680
ring_out[3]  output  north  Metal2  4,188.000  1,390.680
ring_out[6]  output  north  Metal2  4,188.960  1,390.680
ring_out[0]  output  north  Metal2  4,197.600  1,390.680
ring_out[4]  output  north  Metal2  4,200.480  1,390.680
ring_out[7]  output  north  Metal2  4,208.160  1,390.680
ring_out[5]  output  north  Metal2  4,211.040  1,390.680
ring_out[8]  output  north  Metal2  4,263.840  1,390.680
clk          input   south  Metal2  2,141.280      0.360
rst_n        input   south  Metal2  2,142.240      0.360
ring_rst_n   input   south  Metal2  4,007.520      0.360
test_mode    input   south  Metal2  4,008.480      0.360
scan_out[0]  output  south  Metal2  4,009.440      0.360
scan_out[1]  output  south  Metal2  4,010.400      0.360
scan_out[2]  output  south  Metal2  4,011.360      0.360
scan_out[3]  output  south  Metal2  4,012.320      0.360
scan_out[4]  output  south  Metal2  4,013.280      0.360
scan_out[5]  output  south  Metal2  4,014.240      0.360
scan_out[6]  output  south  Metal2  4,015.200      0.360
scan_out[7]  output  south  Metal2  4,016.160      0.360
ring_in[6]   input   south  Metal2  4,131.360      0.360
ring_in[0]   input   south  Metal2  4,133.280      0.360
ring_in[3]   input   south  Metal2  4,137.120      0.360
ring_in[1]   input   south  Metal2  4,141.920      0.360
ring_in[2]   input   south  Metal2  4,145.760      0.360
ring_in[4]   input   south  Metal2  4,155.360      0.360
ring_in[5]   input   south  Metal2  4,158.240      0.360
ring_in[7]   input   south  Metal2  4,170.720      0.360
ring_in[8]   input   south  Metal2  4,239.840      0.360
ring_clk     input   south  Metal2  4,257.120      0.360
scan_en      input   south  Metal2  4,717.920      0.360
scan_in[0]   input   south  Metal2  4,810.080      0.360
scan_in[1]   input   south  Metal2  4,811.040      0.360
scan_in[2]   input   south  Metal2  4,812.000      0.360
scan_in[3]   input   south  Metal2  4,812.960      0.360
scan_in[4]   input   south  Metal2  4,813.920      0.360
scan_in[5]   input   south  Metal2  4,814.880      0.360
scan_in[6]   input   south  Metal2  4,815.840      0.360
scan_in[7]   input   south  Metal2  4,816.800      0.360
===========  ======  =====  ======  =========  =========

.. End of the generated pin table
