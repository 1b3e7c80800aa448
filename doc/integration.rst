Badgerhole-ACQ integration notes
================================

``acq`` is the GNSS acquisition correlator bank of the receiver, delivered as
one hardened block on IHP SG13G2. It sits in the strip between the tracking
channels to the north and the CPU subsystem to the south, with its long edges
facing them. It takes samples from the RF decimator on its west edge, sends
its peak reports north to the tracking channels, and is one node of the
chip's register ring, which enters from the south and leaves to the north.
The block is built with twelve lanes. The outline is 3.5:1 and is fixed at
RTL freeze (*Badgerhole-ACQ specification*, Floorplan).

Pins
----

The block's core is 4,807.68 x 1,375.92 um in a die of 4,823.04 x
1,391.04 um. This is the outline derived from the first synthesis at twelve
lanes. It is derived again at RTL freeze, which has not been declared, and
the pins keep their edges and their places relative to the banks. All signal
pins lie where no SRAM bank is, at the east end, in the gap between columns 1
and 2, and in the south band on the west edge. The north and south pins are
on Metal2 and the west pins on Metal3. Positions are measured from the west
or south core edge.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 22 10 18

   * - Interface
     - Ports
     - Edge
     - Position along the edge
     - Clock
     - Budget
   * - Samples
     - ``smp_clk``, ``smp_rst_n``, ``smp_valid``, ``smp_i[3:0]``,
       ``smp_q[3:0]``
     - west
     - the south band, about 367 to 417 um
     - ``smp_clk``
     - 27 ns input
   * - Peak report
     - ``pk_valid``, ``pk_data[31:0]``, ``pk_ready``
     - north
     - east end, about 3,996 um to the east corner
     - ``clk``
     - 3.5 ns input and output
   * - Ring out
     - ``ring_out[8:0]``
     - north
     - east end, as above
     - ``ring_clk``
     - 16 ns output
   * - Ring in
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[8:0]``
     - south
     - east end, about 3,996 um to the east corner
     - ``ring_clk``
     - 16 ns input
   * - Core clock
     - ``clk``, ``rst_n``
     - south
     - the middle of the 192.80 um gap between columns 1 and 2, about
       2,103 to 2,133 um
     -
     -
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - east end, as above
     - each domain's clock in ``shift``
     - 16 ns in ``shift``

A budget is the time that the chip side may take outside the block, counted
from the mean clock arrival at the block's registers. The block was closed
against it as an input or output delay. Resets are asynchronous and have no
budget. ``scan_en`` and ``test_mode`` are static in each mode.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the
vertical TopMetal1 straps of its own grid, 3.28 um wide, with one strap of
each net every 60 um and the two nets alternating. The SRAMs' array supply is
joined to ``VDD`` inside. The chip's horizontal TopMetal2 straps cross the
TopMetal1 pins and feed them there. Sign-off feeds each rail only where a
TopMetal1 strap of that net crosses a chip strap of the same net. The block
assumes horizontal TopMetal2 straps with one strap of each net every 100 um,
``VDD`` at 25 um and ``VSS`` at 75 um above the block's lower edge and then
every 100 um. The chip grid must keep that pitch or a finer one over the
block. The feed points are written from the final DEF by
``flow/power_sources.py`` into ``signoff/acq_power.toml``.

The static IR drop limit is 3% per rail from the chip's supply to any cell
in the block, and it is split between the two grids:

=========================================================  =====
Share                                                      Limit
=========================================================  =====
Block grid, from the TopMetal2 crossings to any cell       2%
Chip grid, from its supply to the TopMetal2 crossings      1%
=========================================================  =====

The block draws nothing on TopMetal2, which belongs to the chip and may cross
the block freely. The block routes signals on Metal2 to Metal5, and its grid
uses Metal1, Metal5 over the SRAMs only, and TopMetal1, so no chip signal
should cross it below TopMetal2.

Clocks
------

The three clocks (``clk``, ``smp_clk`` and ``ring_clk``) are asynchronous to
each other, and their frequencies are given in the interface specification
(*Badgerhole-ACQ interface*, Ports). No clock is divided or generated inside
the block. ``smp_clk`` must be the RF decimator's clock, or its phase, at the
pin, because the samples are timed against it. In ``shift`` every clock runs
at 25 MHz.

The block was closed with each clock pin driven by ``sg13g2_buf_8``, every
other input by ``sg13g2_buf_2``, and 20 fF on every output. A weaker driver
or a heavier load must be checked at the chip level. The clock insertion
delay of each tree is carried in the Liberty view.

Resets
------

``rst_n``, ``smp_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously, and may come in any order and at any time. Their release is
synchronized inside the block, so the chip needs no synchronizer of its own.
Each must be held low for at least the minimum length in the interface
specification (*Badgerhole-ACQ interface*, Resets), whatever its source. In
test mode the block's reset synchronizers are bypassed, and the tester drives
the resets directly.

Ring address
------------

The node's ring address is the parameter ``NODE_ADDRESS`` of ``acq``, whose
default is given in the interface specification (*Badgerhole-ACQ
interface*, Ports). It is fixed when the block is synthesized, so the chip's
ring address map must use the delivered value, or the block is rebuilt with
another one.

Test
----

The block has eight scan chains, each inside one clock domain, on
``scan_in`` and ``scan_out``. Six are on ``clk`` and one each on
``smp_clk`` and ``ring_clk``. In functional mode the chip holds ``scan_en``
and ``test_mode`` low. The scan outputs are false paths in functional mode.

Hand-off
--------

The Makefile builds the hand-off views from the final routed database.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        the full layout of the block
LEF        the abstract: outline, pins, supply straps and routing blockages
Liberty    timing of the ports at the slow and fast corners
Netlist    the routed Verilog netlist
SPEF       parasitics of the routed block
SDC        the block's constraints for ``func`` and ``shift``
=========  ==================================================================

The approved cell list is delivered with the block, together with the script
that writes it from the installed PDK. The block's routed netlist and GDS
cell references contain only cells on that list, and the chip's own cells
must follow the same list, so a chip-level audit that includes the block
finds no off-list cell.
