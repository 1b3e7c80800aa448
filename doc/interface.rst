Badgerhole-ACQ interface
========================

This document says what the outside world sees of ``acq``: its ports, the
sample input, the peak report, the register ring and its registers, the
resets, and the outcome wherever two requests meet. It is written to verify
from. The arithmetic that turns samples into a report is given in
`Arithmetic`_, and the reference model follows it bit for bit.

Ports
-----

``LANES`` is a parameter of ``acq`` (12 unless stated), and ``NODE_ADDRESS``
(default ``8'h51``) is the ring address of the node.

================  =====  ======  ============  =================================================
Port              Dir    Width   Clock         Function
================  =====  ======  ============  =================================================
``clk``           in     1                     core clock, 130 MHz
``rst_n``         in     1       async         core reset, active low
``smp_clk``       in     1                     sample clock, 16.368 MHz
``smp_rst_n``     in     1       async         sample reset, active low
``smp_valid``     in     1       ``smp_clk``   a sample is present on ``smp_i`` and ``smp_q``
``smp_i``         in     4       ``smp_clk``   in-phase sample, two's complement
``smp_q``         in     4       ``smp_clk``   quadrature sample, two's complement
``pk_valid``      out    1       ``clk``       peak report word valid
``pk_data``       out    32      ``clk``       peak report word
``pk_ready``      in     1       ``clk``       receiver accepts the word
``ring_clk``      in     1                     ring clock, 25 MHz
``ring_rst_n``    in     1       async         ring reset, active low
``ring_in``       in     9       ``ring_clk``  ring symbol from the previous node
``ring_out``      out    9       ``ring_clk``  ring symbol to the next node
``scan_en``       in     1                     scan shift enable, low in functional mode
``test_mode``     in     1                     test mode, low in functional mode
``scan_in``       in     8                     scan chain inputs
``scan_out``      out    8                     scan chain outputs (see below)
================  =====  ======  ============  =================================================

The RTL ties ``scan_out`` low. In the layout each bit is the last register
of its scan chain, so in functional mode it follows that register and
carries nothing of use.

All inputs are sampled and all outputs change on the rising edge of their
clock. The three clocks are asynchronous to each other. In functional mode
``scan_en`` and ``test_mode`` are held low and ``scan_in`` is ignored.

Normal operation
----------------

A search looks for one signal at ``LANES`` Doppler bins at once. The user
loads the spreading code into the code RAM, writes the mode, the coherent
interval, the number of dumps, and for each lane a carrier frequency and a
start code phase, and writes START. The block then integrates the next
``COH_M1 + 1`` times ``NC_M1 + 1`` sample blocks, sends one report on the peak
link, and keeps the same results readable on the ring until the next search ends.

Samples
-------

A sample is taken at each rising edge of ``smp_clk`` at which ``smp_valid``
is high. Nominally ``smp_valid`` is high on every fourth cycle (4.092 Msps),
but any pattern is allowed. Samples are grouped in blocks of 44 consecutive
samples, counted from the first sample after the sample domain leaves reset.

Every block has a block number. The first block after a sample reset is
number 0, and the number rises by one for every block, whether it is kept or
dropped. The number is 24 bits wide and wraps from ``24'hFFFFFF`` to 0.

The sample domain holds two block buffers. At the first sample of a block it
takes a free buffer. If neither buffer is free at that moment, the whole
block is dropped, even if a buffer becomes free before the block ends. A
buffer is free again once the core has taken its block, whether it copies
the block or discards it.

The core copies blocks only while a search runs, and only when every lane is
ready for the next one. At any sample rate up to the nominal one (at most 44
samples in any 176 consecutive ``smp_clk`` cycles) that is well before the
next block completes. At any other time a block is discarded as soon as it
is offered, one offer per handshake: from the take of a search's last block
on, while an overrun or a torn copy ends a search, and whenever no search
runs. The buffers therefore stay free while a report waits on ``pk_ready``.
The one exception is a START's configuration copy. A block offered while the
copy is in progress is held, and it becomes the search's first block. Blocks
are dropped only when the core is held in reset, or when the sample rate is
too high during a search.

Peak report
-----------

The link carries 32-bit words from ``acq`` to the tracking channels. A word
transfers at a rising edge of ``clk`` at which ``pk_valid`` and ``pk_ready``
are both high. Once ``pk_valid`` is high it stays high, and ``pk_data`` stays
unchanged, until the word transfers. ``pk_valid`` never waits for
``pk_ready``. While the core is in reset ``pk_valid`` is low.

A report is a packet of 20 words, sent in order without gaps other than those
that ``pk_ready`` makes. Bit 31 is set in the header and clear in every other
word, so a receiver restarts its packet at any word with bit 31 set. This
keeps the receiver in frame when a core reset cuts a report short.

=======  ==========  ==========================================================
Word     Bits        Content
=======  ==========  ==========================================================
0        31          1, marks the header
0        30          ``SAT``: some coherent or noncoherent sum saturated
0        29:21       0
0        20:17       ``LANES``
0        16:0        number of blocks integrated, ``(COH_M1+1) * (NC_M1+1)``
1        31:24       0
1        23:0        block number of the first block of the search
2+2i     31:24       0
2+2i     23:0        noncoherent sum of peak i
3+2i     31:13       0
3+2i     12:9        lane of peak i
3+2i     8:0         hypothesis of peak i
18       31:20       0
18       19:0        noise sum, bits 39:20
19       31:20       0
19       19:0        noise sum, bits 19:0
=======  ==========  ==========================================================

Peaks are numbered i = 0 to 7 from the strongest. The noise sum is the sum
of all ``LANES`` x 512 final noncoherent sums less the eight sums that the
report names as peaks (see `Arithmetic`_). It is never negative, since the
peaks are among the sums. Release 1.1 and earlier sent the sum of all
``LANES`` x 512 sums, peaks included.

A search counts as active from the START until the last word of its report
transfers. Once the header has been presented, the packet always completes,
whatever START, abort or sample reset arrives meanwhile. Only a core reset
cuts it short. The report of a search starts no later than 1,398 core cycles
after the ``smp_clk`` edge that takes the last sample of its last block,
counted in rising edges of ``clk`` up to the one at which the header
transfers, provided ``pk_ready`` is high and the samples arrive at the
nominal rate.

Register ring
-------------

The ring carries 9-bit symbols, one per rising edge of ``ring_clk``. Bit 8
marks the first symbol of a frame. A frame has five symbols:

======  ======================  ================================================
Symbol  Sent by the originator  Returned by the addressed node
======  ======================  ================================================
S0      ``{1, ADDR[7:0]}``      unchanged
S1      ``{0, W, REG[6:0]}``    unchanged
S2      ``{0, DATA[15:8]}``     for a read, the register's bits 15:8
S3      ``{0, DATA[7:0]}``      for a read, the register's bits 7:0
S4      ``{0, 8'h00}``          ``{0, 5'b0, BUSY, REFUSED, SERVED}``
======  ======================  ================================================

``W`` is 1 for a write. The node copies every symbol from ``ring_in`` to
``ring_out`` two ``ring_clk`` cycles later. It changes only S2, S3 (reads) and
S4 of frames whose ADDR is ``NODE_ADDRESS``. A symbol with bit 8 set always
starts a new frame. S2 and S3 of a read are replaced as they pass even if the
frame is then cut short, and a cut frame writes nothing. Symbols with bit 8
clear outside a frame are idle and pass unchanged. While the ring domain is
in reset ``ring_out`` is ``9'h000``.

In the returned S4, ``SERVED`` is 1 for every frame addressed to the node.
``REFUSED`` is 1 when a write was not carried out for a reason in the table
below, and ``BUSY`` is 1 when a core-bound command was not sent because the
previous one is still crossing. A refused or busy write changes nothing.
Reads are never refused, and a write to a read-only register or an unused
address is served and ignored.

Registers
~~~~~~~~~

All registers are 16 bits. Fields not named read 0.

=======  ================  ====  ===============================================================
REG      Name              Kind  Content
=======  ================  ====  ===============================================================
0x00     ``ID``            R     ``{8'hAC, 8'(LANES)}``
0x01     ``CONTROL``       W     bit 0 START, bit 1 ABORT; reads 0
0x02     ``STATUS``        R/C   see below
0x03     ``MODE``          RW    bits 1:0: 0 GPS L1 C/A, 1 BeiDou B1I, 2 Galileo E1; 3 acts as 0
0x04     ``COH_M1``        RW    bits 7:0: blocks per coherent interval, minus one
0x05     ``NC_M1``         RW    bits 7:0: coherent dumps per search, minus one
0x08     ``CODE_ADDR``     RW    bits 7:0: word address of the next code write
0x09     ``CODE_DATA``     RW    write: writes the code word; read: the last value written here
0x0A     ``CODE_WORDS``    R     bits 8:0: code words loaded in order since the last core reset
0x10+4l  ``FREQ_HI``       RW    lane l carrier frequency word, bits 31:16
0x11+4l  ``FREQ_LO``       RW    lane l carrier frequency word, bits 15:0
0x12+4l  ``PHASE``         RW    bits 13:0: lane l start code phase P in samples
0x40     ``RES_STATUS``    R     bits 2:0 ``OUTCOME``, bit 3 ``SAT`` (0 unless ``OUTCOME`` is ``DONE``)
0x41     ``RES_FIRST_HI``  R     bits 7:0: first block number, bits 23:16
0x42     ``RES_FIRST_LO``  R     first block number, bits 15:0
0x43     ``RES_BLOCKS``    R     blocks integrated, minus one
0x44+3i  ``RES_PEAK_HI``   R     peak i noncoherent sum, bits 23:16 (in bits 7:0)
0x45+3i  ``RES_PEAK_LO``   R     peak i noncoherent sum, bits 15:0
0x46+3i  ``RES_PEAK_ID``   R     bits 12:9 lane, bits 8:0 hypothesis of peak i
0x5C     ``RES_NOISE_2``   R     noise sum bits 39:32 (in bits 7:0)
0x5D     ``RES_NOISE_1``   R     noise sum bits 31:16
0x5E     ``RES_NOISE_0``   R     noise sum bits 15:0
=======  ================  ====  ===============================================================

Lane registers exist for l = 0 to ``LANES``-1; higher lane addresses up to
0x3F read 0. Registers marked RW keep their value until written or
until a ring reset, which clears them to 0.

``STATUS``:

=====  ================  ==================================================================
Bit    Name              Meaning
=====  ================  ==================================================================
0      ``ACTIVE``        a START was accepted and its search has not ended
1      ``BUSY``          a core-bound command is still crossing
2      ``CORE_RESET``    the core is in reset, or was within the last 12 ring cycles, or the
                         ring domain left its own reset within the last 12 ring cycles
3      ``SMP_RESET``     the sample domain is in reset, or was within the last 5 ring cycles
4      ``CMD_DROPPED``   sticky: the core was in reset while a sent core-bound command was
                         pending, which is from its S4 until the core's acknowledge reaches
                         the ring domain, at most 4 ring cycles later
5      ``CODE_DROPPED``  a code write was dropped by a ring reset (kept through a ring reset,
                         cleared by the next code write or by a core reset)
7:6    0
=====  ================  ==================================================================

Writing 1 to bit 4 of ``STATUS`` clears ``CMD_DROPPED``. Other bits ignore
writes. ``STATUS`` writes are never refused.

``OUTCOME`` in ``RES_STATUS`` tells how the last search ended:

=====  ==============  ============================================================
Value  Name            Cause
=====  ==============  ============================================================
0      ``NONE``        no search has ended since the ring domain left its reset
1      ``DONE``        the report was sent
2      ``ABORTED``     ABORT before the report started
3      ``OVERRUN``     a block was dropped during the search
4      ``SMP_RESET``   a sample reset during the search
5      ``TORN``        a ring reset during the configuration copy
6      ``CORE_RESET``  a core reset during the search
=====  ==============  ============================================================

Once ``ACTIVE`` reads 0 after a search, the result registers hold its final
values. After ``DONE`` they hold its results, and after any other outcome
the peak, noise, first block and block registers read 0. They then keep these
values until the next search ends or a ring reset clears them. While
``ACTIVE`` still reads 1 they may hold a copy that is about to be replaced
(see `Searches`_), so they should be read only once ``ACTIVE`` reads 0.

Writes and their outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =============================================  ==========================
Write                      Refused when                                   Otherwise
=========================  =============================================  ==========================
``MODE``, ``COH_M1``,      ``ACTIVE``                                     written at once
``NC_M1``, lane registers
``CODE_ADDR``              ``ACTIVE``                                     written at once
``CODE_DATA``              ``ACTIVE``, or ``CORE_RESET``                  busy if ``BUSY``, else sent
``CONTROL`` START          ``ACTIVE``, ``CORE_RESET``, ``SMP_RESET``,     busy if ``BUSY``, else sent
                           or ``CODE_WORDS`` short of the mode's code
``CONTROL`` ABORT          ``CORE_RESET``                                 no effect unless ``ACTIVE``;
                                                                          then busy if ``BUSY``, else sent
``STATUS``                 never                                          clears ``CMD_DROPPED``
=========================  =============================================  ==========================

A write with both START and ABORT set is an ABORT. A write of ``CONTROL``
with neither bit set does nothing. START sets ``ACTIVE`` at once.

``CODE_DATA`` writes the 16-bit word at ``CODE_ADDR``, chip ``16a+b`` in bit
b of word a. ``CODE_ADDR`` then rises by one, wrapping from 255 to 0, but
only when the write was sent. ``CODE_WORDS`` rises by one when a code write to word ``CODE_WORDS``
completes its crossing. A completed write to any other word leaves it
unchanged. A core reset or a ring reset sets ``CODE_WORDS`` to 0, because
the code RAM is not trusted after a core reset. A mode needs 64 words (GPS
L1 C/A, 1,023 chips), 128 words (BeiDou B1I, 2,046 chips) or 256 words
(Galileo E1, 4,092 chips), and START is refused until ``CODE_WORDS`` reaches
that count.

Command spacing
~~~~~~~~~~~~~~~

START, ABORT and ``CODE_DATA`` writes are core-bound commands. Each crosses
to the core and back before the next can be sent, and ``BUSY`` covers that
time. A core-bound command whose S0 comes at least 12 ring cycles after the
S0 of the previous core-bound command that was sent is never answered busy,
except after a START, which needs 48 ring cycles. Frames answered busy or
refused do not count. Back-to-back frames (one every five ring cycles) are
answered busy, and the originator retries them.

Searches
--------

A search runs as follows. START is sent to the core, which copies the mode,
intervals and lane registers from the ring domain. The search then
integrates the first ``(COH_M1+1) * (NC_M1+1)`` blocks that the core copies
after the configuration copy has been committed. Its first block is the first
such block, whose number appears in the report. For a deterministic first
block, START must be written at least 2 us before a block completes and at
least 2 us after the previous block completed.

A search ends in one of these ways, at the first that happens:

- its last word of report transfers (``DONE``),
- ABORT reaches the core before the report starts (``ABORTED``),
- a block number other than the previous plus one is copied (``OVERRUN``);
  no report is sent,
- the sample reset status rises in the core before the report starts
  (``SMP_RESET``); no report is sent. A sample reset restarts the block
  numbers, so the block that it cuts short can reach the core out of order
  ahead of the status. The status therefore still wins when it rises within
  four core cycles after an out-of-order block was copied,
- a ring reset during the configuration copy (``TORN``); no report is sent,
- a core reset (``CORE_RESET``), recorded by the ring domain.

The core starts the report three core cycles before ``pk_valid`` rises with
the header. An ABORT that the core takes in that cycle or earlier ends the
search, and one taken later is ignored and the report completes. The sample
reset status has the same boundary. An ABORT reaches the core at most 12 core
cycles after the ring edge that takes its S4, and the sample reset status at
most 4 core cycles after ``smp_rst_n`` falls.

After the search ends, ``ACTIVE`` falls within 10 ring cycles. The ring
domain copies the results into the result registers three ring cycles before
``ACTIVE`` falls. A core reset clears the core's results at once but reaches
the ring domain only later, so it can tear that copy. If the ring domain sees
a core reset before ``ACTIVE`` falls, it therefore loads ``CORE_RESET`` and
zero results at the ring edge at which ``ACTIVE`` falls, which is at most 4
ring cycles after ``rst_n`` falls. The result registers are thus loaded at
most twice for one search, and never after ``ACTIVE`` has fallen.

For a search that sent its report, a core reset within 7 ring cycles after
the last word transfers may leave ``OUTCOME`` at ``CORE_RESET`` with zero
results, although the report on the peak link was complete. A core reset
later than that leaves ``DONE`` and the results.

Arithmetic
----------

The reference model computes the report from the configuration, the code
words and the samples of the search's blocks as follows. Block n of the
search (n = 0, 1, ...) has samples k = 0 to 43, ``I[n][k]`` and ``Q[n][k]``.

Code. The mode gives the code length in chips C (1,023, 2,046 or 4,092), the
samples per chip R (4, 2 or 4) and the code length in samples L = C x R
(4,092, 4,092 or 16,368). Sample position s (0 to L-1) lies in chip
``c = s / R`` with sub-sample ``u = s % R``. Its code value is +1 if bit c of
the code is 0 and -1 if it is 1, inverted for Galileo E1 when u is 2 or 3
(the BOC(1,1) subcarrier). A lane's ``PHASE`` register is taken modulo L.
Bits of the last code word beyond chip C-1 are never read.

Carrier. Each lane keeps a 32-bit phase that is 0 at the start of the search
and rises by its ``FREQ`` word, modulo 2^32, after each sample of the search.
With ``p`` the top three bits of the phase before the sample,
``COS = [2, 1, -1, -2, -2, -1, 1, 2][p]`` and
``SIN = [1, 2, 2, 1, -1, -2, -2, -1][p]``, the wiped sample is
``WI = I*COS + Q*SIN`` and ``WQ = Q*COS - I*SIN``.

Correlation. For hypothesis h (0 to 511) of block n, with
``s_k = (P + 44n + h + k) mod L``,
``CI = sum over k of WI[k] * code(s_k)`` and likewise ``CQ`` from ``WQ``.

Accumulation. Each lane keeps for each h a coherent I and Q (20-bit, two's
complement) and a noncoherent sum (24-bit, unsigned), taken as 0 at the start
of block 0. For each block: ``I = I + CI`` and ``Q = Q + CQ``. On a dump
block, which is every block n with ``(n + 1) mod (COH_M1 + 1) = 0``, the
magnitude is added and the coherent sums start again: ``X = max(|I|, |Q|)``,
``Y = min(|I|, |Q|)``, ``M = X + (Y >> 2) + (Y >> 3)``,
``N = min(N + M, 16,777,215)``, then I = Q = 0. ``SAT`` is set if N + M
exceeded 16,777,215 in any lane and dump of the search.

The coherent sums need no limit. A wiped sample is at most 24 in size, so
one block adds at most 44 x 24 = 1,056, and a coherent interval of at most
256 blocks stays within 270,336, well inside the 20-bit range. The
noncoherent limit is reached only by searches of many thousand blocks.

Ranking. After the last block, which is always a dump, the peaks are the
eight (lane, h) with the largest N. Equal sums rank by lower lane, then lower
hypothesis. The code phase of peak (l, h) at the first sample of the first
block is ``P_l + h`` samples.

Noise sum. ``NOISE`` is the sum of the final N over every lane and
hypothesis, less the N of the eight peaks, as a 40-bit unsigned number. Ties
do not change it, because a tie at the eighth place swaps equal values. For
example, with 12 lanes whose sums are all 100 except one of 5,000, the peaks
are 5,000 and seven sums of 100, and ``NOISE`` is 6,136 x 100 = 613,600.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through two flip-flops of its own clock. In test mode
(``test_mode`` high) the two flip-flops are bypassed, and a port can take
input at the first edge after its reset rises.

Every reset must be held low for at least 500 ns, which is eight cycles of
the slowest clock and covers the other domains' status flags, the withdrawal
of a pending request and the handshakes. The clocks may run or stop during a
reset. A port of the domain takes nothing at the first two rising edges of
its clock after its reset rises; the third edge is the first that can take a
sample, a ring symbol or a ``pk_ready``.

=================  ===============================================================================
Reset alone        Effect
=================  ===============================================================================
``smp_rst_n``      The sample domain clears its buffers and the block number. A running search
                   ends with ``SMP_RESET``. A block that was being copied is discarded.
``rst_n``          The core clears, ``pk_valid`` falls and a report in progress is cut.
                   The ring domain drops a pending core-bound command and sets ``CMD_DROPPED``,
                   sets ``CODE_WORDS`` to 0, and records ``CORE_RESET`` if a search was active.
                   The sample domain keeps its blocks; one may be delivered again after the reset.
``ring_rst_n``     The ring domain clears its registers and the result registers, and ``ring_out``
                   is 0. A search that has passed its configuration copy runs on and reports on
                   the peak link, and ``ACTIVE`` reads 1 again in every read whose S0 comes at
                   least one ring edge after the first edge that can take a symbol. A search
                   caught during the copy ends with ``TORN`` at most 69 core cycles after
                   ``ring_rst_n`` rises, so ``ACTIVE`` reads 1 until then and ``OUTCOME`` then
                   reads ``TORN``. A code write caught by the reset is not written and sets
                   ``CODE_DROPPED``, unless the reset withdrew it before the core took it, which
                   leaves ``CODE_DROPPED`` unchanged. An ABORT caught by the reset either reaches
                   the core, which ends the search with no report and leaves ``OUTCOME`` at
                   ``NONE``, or is lost, and the search runs on. A caught command never starts a
                   search.
=================  ===============================================================================

A raw reset sets the other domains' status flags asynchronously, and the
flags reach their logic through two flip-flops of the receiving clock. So a
reset of any length is seen everywhere. The core commits a configuration copy
or a code write only if the ring reset status stayed low from the first
capture until four core cycles after the last.

When requests meet
------------------

=====================================================  ===========================================
Case                                                   Outcome
=====================================================  ===========================================
Equal noncoherent sums                                 lower lane, then lower hypothesis first
START while ``ACTIVE``                                 refused
Configuration or code write while ``ACTIVE``           refused
Core-bound command while ``BUSY``                      busy, not sent
ABORT in the core 3 cycles or more before the header   ``ABORTED``, no report
ABORT in the core 2 cycles or fewer before the header  ignored; the report completes
ABORT after the header                                 ignored
START while a report waits on ``pk_ready``             refused, since the search is still active
A block completes with both buffers full               impossible: the choice is made at its first sample
A block starts with both buffers full                  dropped whole, counted in the block number
Block dropped during a search                          ``OVERRUN``, no report
A read and a write of one register in one frame        impossible: a frame is a read or a write
Two frames to the node                                 handled in ring order
=====================================================  ===========================================
