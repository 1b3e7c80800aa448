Badgerhole-ACQ specification
============================

Badgerhole-ACQ is the acquisition correlator bank of the receiver. It packs
4-bit complex samples from the RF decimator into blocks of 44, and each of
its ``LANES`` lanes correlates every block against 512 code-phase hypotheses
at one Doppler bin. Each lane keeps its coherent and noncoherent sums in a
single-port SRAM bank of its own. When a search ends, a peak sorter sends the
eight strongest hypotheses and a noise-floor sum to the tracking channels.
Configuration, the spreading code and the results also travel on the chip's
register ring.

The block is closed flat as one level, ``acq``, on IHP SG13G2 at 130 MHz with
the restricted cell list. At the twelve lanes chosen at the first synthesis
it holds about 98,600 standard cells and 13 SRAMs. The lanes are the only
repeated unit, and they hang on buses that run the length of the strip, so a
hardened lane would only move the timing problem to its pins. Flat timing is therefore the sign-off timing.

The ports, registers, report format, arithmetic and reset rules are given in
the interface specification (*Badgerhole-ACQ interface*), and this document
does not repeat them. The pins, supplies and views that the chip sees are in
*Badgerhole-ACQ integration notes*.

Units
-----

``COLUMNS`` is (``LANES`` + 2) / 3, and column c holds lanes 3c, 3c+1 and
3c+2. At twelve lanes there are four columns.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Module
     - Function
     - Clock domain
   * - ``acq``
     - Top level. Reset synchronizers and flags, the broadcast register
       stages of each column, wiring, and the scan ports
     - all
   * - ``acq_smp_front``
     - Packs samples into two block buffers, numbers the blocks, offers each
       to the core with a four-phase handshake, and streams the copied block
       to the lanes
     - ``smp_clk``, ``clk``
   * - ``acq_ring_node``
     - Ring frames, the register file, ``STATUS``, the command requester and
       the results snapshot
     - ``ring_clk``
   * - ``acq_cfg``
     - Core side of the command channel. Takes START, ABORT and code writes,
       copies the configuration under the commit rule, and drives the
       configuration bus
     - ``clk``
   * - ``acq_seq``
     - Search state machine. Takes blocks during a search and discards the
       others, marks first, dump and final blocks, detects an overrun,
       decides the outcome, and starts the merge and the report
     - ``clk``
   * - ``acq_lane``
     - Carrier NCO and wipe-off, the code window and its prefetch, the
       correlator, and the read-modify-write loop on the lane's bank
     - ``clk``
   * - ``acq_code_feed``
     - Writes the code RAM and serves the lanes' word requests in round
       robin, with one read a cycle at most
     - ``clk``
   * - ``acq_sorter``
     - A sorted eight-entry list per lane and the noise sum, merged into the
       eight peaks at the end of a search
     - ``clk``
   * - ``acq_report``
     - The peak report, sent from its own output buffer
     - ``clk``
   * - ``acq_bank_sram``, ``acq_code_sram``
     - Wrappers of the SRAM macros that tie the unused pins
     - ``clk``
   * - ``acq_reset_sync``
     - Two-flop reset synchronizer, bypassed in test mode
     - each
   * - ``acq_reset_flag``
     - Status flag of another domain's reset. An asynchronously set flop
       followed by two flops of the local clock
     - each
   * - ``acq_sync``
     - Two-flop synchronizer of independent single-bit levels
     - each
   * - ``acq_clock_gate``
     - Wrapper of the clock gate ``sg13g2_slgcp_1``
     - ``clk``
   * - ``acq_pipe``
     - One register stage of a broadcast bus
     - ``clk``
   * - ``acq_gated_pipe``
     - One register stage of a bus's data, behind a clock gate that its
       valid bit or tag opens
     - ``clk``

Data flow
---------

Samples enter on the west edge. The sample domain fills one of two block
buffers at a time and numbers every block. It takes a free buffer at a
block's first sample or drops the whole block, and it offers each full buffer
to the core with a four-phase request and acknowledge. The buffer stays held
until the sequencer has taken the block. During a search the sequencer takes
a block only when every lane is ready, and the core copies it and streams it
to the lanes as 44 samples on consecutive cycles together with its first,
dump and final flags. Any other block is discarded as soon as its offer has
settled. The sequencer takes it without a copy, one take per offer, and the
acknowledge frees its buffer. This holds from the take of a search's last
block on, while an overrun or a torn copy ends a search, and whenever no
search runs, so both buffers stay free while a report waits on ``pk_ready``.
Only a block offered during a START's configuration copy is held, and it
becomes the search's first block.

The samples arrive at 4.092 Msps, nominally on every fourth cycle of the
16.368 MHz sample clock. A block therefore takes 176 sample clock cycles, or
10.753 us, which is 1,397.9 cycles of the core clock. This is the block
period of 1,398 core cycles. All the per-block work of the core must fit into
it.

A lane works on one block at a time:

1. Wipe-off. As the 44 samples pass, the lane's carrier NCO (a 32-bit phase
   accumulator, advanced once per sample) rotates each one, and the rotated
   I and Q are shifted into the lane's wiped-sample register. The NCO phase
   carries over from block to block within a search.
2. Code window. A shifter holds 44 code samples. For hypothesis h of block n
   it holds the samples at phases P + 44n + h + k (k = 0 to 43), where P is
   the lane's start phase and n counts blocks from the search's first block.
   The lane keeps its block start phase as a running value reduced modulo the
   code length at every block, so no counter wraps.
3. Sweep. The lane updates one hypothesis every two cycles, with a bank read
   on one cycle and a bank write on the other. The correlator sums the 44
   wiped samples, each negated where its code sample is negative, for I and
   for Q.
4. Accumulate. The loop below adds the correlation into the coherent sums,
   and on a dump block it also adds the magnitude into the noncoherent sum
   and clears the coherent sums. On the first block of a search the word read
   is taken as zero.

The lane's work per block and its margin are:

=============================================  ===========
Step                                           Core cycles
=============================================  ===========
Wipe-off while the block streams past          44
Sweep of 512 hypotheses at two cycles each     1,024
Loop tail and refill of the code window        about 20
Lane busy per block                            about 1,088
Margin against the block period                about 310
=============================================  ===========

Two rules hold the lane to this. The sweep of a block ends within 1,100
cycles of the lane's first streamed sample, and the lane's ready returns
within 1,300 cycles of it. At the nominal rate the core sees blocks at least
1,396 cycles apart, because the request synchronizer adds one cycle of jitter
to the 1,397.9. A lane that uses its whole 1,300 cycles is still ready about
80 cycles early, after the take, the column stages and the ready chain (about
13 cycles in all at twelve lanes) are counted.

There is no multicycle path in the design. The two-cycle rhythm of the sweep
is real pipelining.

Accumulation loop
~~~~~~~~~~~~~~~~~

The bank word holds coherent I in bits 63 to 44, coherent Q in bits 43 to 24,
and the noncoherent sum in bits 23 to 0. The magnitude is an
alpha-max-plus-beta-min estimate, so the loop needs no multiplier. Reads use
odd clock edges and writes even ones, counted from the edge at which the bank
captures the read.

====  ======================================================================
Edge  Step
====  ======================================================================
E1    The bank captures the read of word h
E2    The output register at the macro's DOUT pins captures the data
E3    Coherent I and Q plus the correlation, saturated
E4    Magnitude, on a dump
E5    Noncoherent sum, saturated, with the write data and address
      registered at the bank
E6    The bank captures the write of word h
====  ======================================================================

The write lands five cycles after its read. Word h is not read again until
the next block, so the loop needs no bypass. The bank inputs come straight
from registers and nothing sits between DOUT and the output register.

Code feed
~~~~~~~~~

Chips become samples by repeating each chip four times (GPS L1 C/A, Galileo
E1) or twice (BeiDou B1I), and for Galileo E1 the shifter inverts the second
half of each chip for the BOC(1,1) subcarrier. None of the code lengths is a
multiple of 16 (1,023 = 63 x 16 + 15), so the prefetch follows a chip pointer
that wraps at the code length to word 0, bit 0. The partial last word is
never shifted in whole.

The wrap is common. The window of one block spans 44 + 511 = 555 samples,
and the GPS and BeiDou codes are 4,092 samples long, which is 93 blocks. A
lane therefore crosses the end of the code in about 13 of every 93 blocks.
The Galileo code is four times longer, and a lane crosses its end in about
13 of every 372 blocks.

The 555 samples of a block need at most 10 code words at four samples per
chip and 19 at two. At twelve lanes that is at most 228 reads per block
period, so the code RAM's single port is busy in under 17% of the cycles.
During a sweep a BeiDou lane finishes a word every 64
cycles. A request waits behind at most ``LANES`` - 1 others and then makes a
round trip through the column stages and the RAM of under 20 cycles, so one
word requested ahead is enough and a sweep never waits for code.

Broadcast pipeline
~~~~~~~~~~~~~~~~~~

The lanes hang on buses that run along the strip in the two bands between
the bank rows. Each band has its own copy of the stream, code, configuration
and control buses, with one ``acq_pipe`` stage per column, so no bus crosses
a bank row inside a column. Stream and code run east from the front end and
the code feed at the west end, and the lanes of column c see them after
c + 1 stages, one cycle after the lanes of the column west of them.
Configuration and control run west from the loader and the sequencer at the
east end and reach column c after ``COLUMNS`` - c stages. All the timing of
a lane is relative to these arrivals.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 44

   * - Bus
     - Direction
     - Bits
     - Contents
   * - Sample stream
     - east from the front end, in each band
     - 13
     - valid, I, Q, first sample, and the first, dump and final flags
   * - Code words
     - east from the code feed, in each band
     - 22
     - valid, lane, tag and the 16-bit word
   * - Configuration
     - west from the loader, in each band
     - 38
     - valid, lane, field and 32 bits of data
   * - Search control
     - west from the sequencer, in each band
     - 4
     - go, stop and the mode
   * - Ready
     - west, one chain
     - 1
     - AND of the column's lanes and the stage east of it
   * - Code requests
     - west to the code feed
     - 9 a lane
     - word address and tag
   * - Final sums
     - east to the sorter
     - 35 a lane
     - valid, 24-bit noncoherent sum, 9-bit hypothesis and the lane's
       sticky saturation flag

A lane's code requests and final sums pass one stage for each column on
their way, so a lane in column c has c + 1 stages to the code feed and
``COLUMNS`` - c to the sorter. The saturation flags are ORed at the east end
into one registered bit for the sequencer.

The sequencer and the configuration loader are placed at the east end, next
to the sorter and the ring node. Besides the configuration and the search
control, which take the column stages, they have three links to the west end
(block offer and take, the collected ready, and the code writes). These cross
the strip, about 4 mm, within one core cycle and are registered at both ends.
They are the longest wires of the design and must be buffered to meet the
period. The sequencer allows for the column stages. It trusts ready no
earlier than 32 cycles after a stream ends, and it starts the merge no
earlier than 32 cycles after every lane is ready again after the final block.

The bank rows block Metal1 to Metal4, and no layer above them runs north and
south, so no signal passes from one band to the other across a bank. The two
copies of each bus split at the ends of the strip, where no bank stands at the
middle row's height. In each band the widest point is near the east end,
where the final sums of its six lanes, the band's copy of the buses and the
long links add up to under 400 wires. A band of about 400 um offers about
950 horizontal tracks on each of Metal3 and Metal5, so the buses take under a
quarter of them (estimate).

Peak sorter and report
~~~~~~~~~~~~~~~~~~~~~~

During the final block of a search each lane passes every noncoherent sum
that it writes back east to the sorter, with its hypothesis. The sorter keeps
one sorted eight-entry list per lane, which takes one value every two cycles,
and adds every sum into the noise sum. Once every final sum has arrived, the
sequencer starts the merge, which takes the eight strongest entries of all
the lists in the ranking order of the interface specification
(*Badgerhole-ACQ interface*, Arithmetic). From release 1.2 the sorter then
subtracts the eight peaks from the noise sum, one a cycle through the same
accumulator, before it tells the sequencer that the results are ready
(*Release 1.2: noise sum without the peaks*). The report is copied into its own
output buffer, which is freed only by the transfer of its last word, so a
packet once started always completes and the next search cannot overwrite it.
The results stay in the core, with its active level low, until the next
START or a core reset clears them. The ring domain copies them before its
``ACTIVE`` falls, and no START is accepted before that.

The report must start within one block period of the last sample. The budget
is as follows, for twelve lanes (``COLUMNS`` = 4):

=====================================================================  ===========
Step                                                                   Core cycles
=====================================================================  ===========
Last sample to the block request seen in the core                      11
Offer to the sequencer and take back to the front end                  4
Take to the first streamed sample                                      3
Stream offset to the easternmost column                                4
Easternmost lane's first sample to ready again after the final block   1,120
Ready chain to the sequencer                                           5
Sequencer wait before the merge                                        32
Merge, peak removal and header                                         110
Total                                                                  1,289
Margin against the block period                                        109
=====================================================================  ===========

The row of 1,120 cycles is a rule for the final block, made of the
1,100-cycle sweep rule and 20 cycles for the loop tail. The lane's
1,300-cycle ready rule serves throughput and would not fit here. The sorter
shifts its lists out as one chain of 96 entries, one a cycle, so the merge
and header take about 100 cycles, and the peak removal of release 1.2 adds
10. The sustained workload of the testbench measures the latency at the
ports (``FIGURE report_latency_cycles``), with ``pk_ready`` held high, and
gave 1,226 cycles (run 6) and 1,236 with the peak removal (run 31), below
the budget because the lanes finish their final block earlier than the
1,120-cycle rule allows.

Ring node and commands
~~~~~~~~~~~~~~~~~~~~~~

The ring node forwards every symbol with a fixed latency, registered at both
pins, and answers frames addressed to it in place. It serves every read from
ring-domain registers (the configuration, ``STATUS`` and a snapshot of the
last results), so a read never waits on another clock. START, ABORT and code
writes cross to the core as commands with a four-phase handshake. A START
makes the core's loader read the held ring-domain configuration word by word
and write it over the configuration bus into the lanes' working registers.
While a search is active the ring domain refuses configuration and code
writes, so the configuration stays stable under the copy.

The round trip of one command is:

==============================================================  ============
Step                                                            Worst time
==============================================================  ============
Request through two core flops                                  23 ns
Core acts and registers the acknowledge                         8 ns
Acknowledge through two ring flops, request lowered             120 ns
Low request through two core flops                              23 ns
Core lowers the acknowledge                                     8 ns
Low acknowledge through two ring flops, ``BUSY`` clears         120 ns
Round trip                                                      about 300 ns
==============================================================  ============

This is 7.5 ring cycles, while a frame lasts five. A CPU that writes the code
back to back therefore sends the next frame while the last is still crossing,
and the node cannot stall the ring. It answers such a frame busy instead, and
the originator retries. The command spacing in the interface specification
(*Badgerhole-ACQ interface*, Command spacing) covers the round trip, the
point within the frame at which the node decides, and the synchronizer
uncertainty at both ends.

The end of a search reaches the node as the core's active level falling. The
node counts ring edges from that fall:

=========  ================================================================
Ring edge  Step
=========  ================================================================
1          The synchronizer's first stage takes the low level
2          The synchronizer's output falls
3, 4       The node counts
5          The node copies the results into the result registers
6, 7       The node waits with ``ACTIVE`` still 1
8          ``ACTIVE`` falls
=========  ================================================================

A core reset clears the core's results at once, but the node's flag for it
rises only at the second ring edge after ``rst_n`` falls, and the node acts
at the third. A copy taken just after a reset can therefore find some result
bits cleared and others not. The node records ``CORE_RESET`` with zero
results whenever it sees the flag while ``ACTIVE`` is 1, and ``ACTIVE``
falls at that edge. Three edges between the copy and edge 8 cover the flag's
latency, so a torn copy is always written over.

After a report, the core's level falls one core cycle after the last word
transfers, and edge 1 follows within one ring cycle. A core reset can still
be recorded if it comes before edge 6, which is at most 6 ring cycles and one
core cycle (248 ns) after the last word, and ``ACTIVE`` falls at most 8 ring
cycles and one core cycle (328 ns) after it. The interface specification
(*Badgerhole-ACQ interface*, Searches) gives 7 and 10 ring cycles. The spare
time covers the crossing paths, which may take up to one core period each,
and an overrun, after which the core holds its level for five more core
cycles.

Clocks and modes
----------------

===============  ================  ===============================================
Clock            Period            Used by
===============  ================  ===============================================
``clk``          7.692 ns          lanes, sorter, sequencer, loader, code feed,
                                   report, and the core half of the front end
``smp_clk``      61.095 ns         sample packing and the block buffers
``ring_clk``     40 ns             ring node and its registers
===============  ================  ===============================================

The three clocks are asynchronous to each other. Setup is timed with an
uncertainty of 3% of each period and hold with 50 ps, at the slow corner
(1.08 V, 125 C) with OCV, and hold also at the fast corner. The modes are
``func`` and ``shift``. In ``shift`` every clock runs at 40 ns and
``scan_en`` and ``test_mode`` are held high by case analysis. In ``func``
both are held low.

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously and
released through ``acq_reset_sync`` in its domain. In test mode the
synchronizers are bypassed, so the tester controls the resets. A reset of one
domain clears that domain and the receiving half of each handshake that it
owns. The other domains see it through ``acq_reset_flag``. The raw reset sets
a flop asynchronously, and two ordinary flops of the receiving clock follow
it before any logic uses the flag. The set flop's output rises at any time
against the receiving clock, so logic that used it directly could see the
flag in some flops and miss it in others.

A core reset invalidates the code RAM. It clears the flops that drive the RAM
asynchronously, and the address bits of a write in progress can then fall
at different times while the write enable is still high, which may write
another word. No timing check covers this, so the ring domain restarts
``CODE_WORDS`` and refuses START until the code has been loaded again.

Each reset must outlast every reaction that it starts in another domain. The
slowest chain is the block acknowledge, cleared by a core reset. It is seen
through two flops of the sample clock (up to three sample cycles, 183 ns) and
answered at the next sample edge (61 ns), and the answer passes back through
two core flops (23 ns), which is about 270 ns in all. The same chain against
the ring clock (a START pending at a short core reset) takes four ring cycles
and three core cycles, about 185 ns. The minimum reset length in the
interface specification (*Badgerhole-ACQ interface*, Resets) leaves more than
200 ns over the longest chain.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing uses one of three schemes: a two-stage synchronizer of an
independent level, a reset-status flag, or qualified data that is held
stable while a synchronized level says that it may be read.

.. list-table::
   :header-rows: 1
   :widths: 12 12 32 16 28

   * - From
     - To
     - Signals
     - Scheme
     - Qualified by
   * - sample
     - core
     - block request
     - synchronizer
     -
   * - core
     - sample
     - block acknowledge
     - synchronizer
     -
   * - sample
     - core
     - held block and its block number
     - qualified data
     - the synchronized block request. The buffer is held until the
       acknowledge returns
   * - ring
     - core
     - command request
     - synchronizer
     -
   * - core
     - ring
     - command acknowledge
     - synchronizer
     -
   * - ring
     - core
     - command kind, code address and code data
     - qualified data
     - the synchronized command request, and the commit rule
   * - ring
     - core
     - configuration (mode, intervals, lane frequencies and phases)
     - qualified data
     - the synchronized START request. ``ACTIVE`` holds the registers, and
       the commit rule applies
   * - core
     - ring
     - search active, code write dropped
     - synchronizer
     -
   * - core
     - ring
     - results (outcome, saturation, first block, blocks, peaks, noise)
     - qualified data
     - the synchronized active level, low. The core holds the results while
       its active level is low, until a core reset clears them. The node
       commits its copy only if it sees no core reset in the three ring
       cycles after it, which is longer than the flag's two-edge latency, and
       otherwise records ``CORE_RESET`` with zeros
   * - sample reset
     - core, ring
     - ``smp_rst_n``
     - reset-status flag
     -
   * - core reset
     - ring
     - ``rst_n``
     - reset-status flag
     -
   * - ring reset
     - core
     - ``ring_rst_n``
     - reset-status flag
     -

The commit rule is that the core commits a configuration copy or a code
write only if the ring reset flag stayed low over the window that the
interface specification gives (*Badgerhole-ACQ interface*, Resets), and
otherwise drops it with its status. The window is longer than the flag's
path through its three flops, so a ring reset that clears the registers
during the last capture is still seen.

The command kind is the one ring register without a reset. A ring reset
drops the command request at once, but the core may already hold the
request in its synchronizer and read the kind two cycles later. Had the
kind been cleared to START, a code write caught that way would start a
search. Held through the reset, the kind stays the one sent, so the code
write takes the commit rule and is dropped with ``CODE_DROPPED``. The kind
changes only when the node sends a new command.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
at most one core period, with ``set_false_path -hold``. There are no clock
groups and no blanket exceptions.

Clock gating
------------

The block's power limit is 140 mW on the sustained workload of the
testbench, read by the sign-off's power check over the search window
(``search_start_ns`` to ``search_end_ns``). Release 1.0.1 drew 185.6 mW
there. More than half of that was clock: the flip-flops' clock pins and the
clock trees, mostly for registers that hold their value or carry nothing
used (*Badgerhole-ACQ runs*, power breakdown). Release 1.1 gates those
registers. Every gate is an ``acq_clock_gate``, and a gated register has no
load enable of its own: its ``always_ff`` takes its next value on every edge
of its gated clock. A gate that opens on exactly the cycles in which the
old enable was high gives the same register contents, so the enables below
are the old load conditions, computed from registers in the cycle before the
load. Where a group's data is only read in some cycles, the gate opens only
for those loads, and the register's contents between them are not used by
anything.

Gates in test and reset
~~~~~~~~~~~~~~~~~~~~~~~

Each gate's test enable is ``scan_en``, so in ``shift`` every gate is open
and every gated register shifts on its chain like the others. In capture
(``scan_en`` low) a gate follows its functional enable, whose registers are
on the chains too, so capture exercises the enables.

Every gate is in the core domain, and no gate or latch has a reset of its
own. While ``rst_n`` (or a test-mode reset) holds the core, the registers are
held by their asynchronous clears whatever their gates do, and every enable
is low because the registers it comes from are clear. The first edge after
the core reset ends therefore loads no gated register, as before, where every
load condition was also low. A sample or ring reset alone reaches the core
only through the reset flags and the handshakes, which the sequencer and the
loader see on the free clock, so no gate depends on another domain's reset.

Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

A gate's clock pin is a sink of the ``clk`` tree like a register's, and the
tree builder grows a subtree on each gated net and balances it with the free
branches. The placement puts each gate at the centre of the registers it
drives, and the tree builder's leaf clusters under it hold at most eight of
them. The gate's clock pin then arrives earlier than the registers by the
gate's own delay and its subtree, about 0.5 to 0.7 ns at the slow corner. An
enable is launched by a register on the free clock and must reach the gate
before that earlier edge, so every enable is at most a few gates from its
registers (``take``, ``switch_word`` and ``sample_accept`` in the lane and
``pk_ready`` in the report are the longest). A bank's clock lead is taken,
as before, against the earliest of its read register ``word_read`` and the
registers that drive its inputs (``bank_addr``, ``bank_din`` and the
enables), which now sit behind three different gates or on the free clock.
The tap's level is found by walking up the tree from that register, through
any gate, to the level about 1.35 ns ahead of it, and never lies below a
gate, which would gate the bank's clock too.

Lane
~~~~

In the tables below, ``stage_valid[k]`` is high in the k-th cycle after the
I half of a hypothesis entered the adder tree (``tree_enter``, the even
cycles of the sweep). A load in cycle t takes effect at the edge that ends
cycle t. The saving is an estimate from the breakdown of release 1.0's
layout, taken as the group's clock pins at the sign-off's weight (1.79 times
the place-and-route timer's) plus 70% of its share of the clock tree, times
the share of cycles in which its gate stays shut.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 9 9

   * - Group
     - Registers
     - Gate enable, high in the cycle of the load
     - Gate open
     - Saving (mW)
   * - Adder tree, first level
     - ``group_sum``
     - ``tree_enter`` or ``stage_valid[1]`` (I, then Q)
     - 69%
     - 3.5 with the next two rows' adder stages
   * - Adder tree, second level
     - ``part_sum``
     - ``stage_valid[1]`` or ``stage_valid[2]``
     - 69%
     -
   * - Adder tree, sum of negatives
     - ``negative_sum``
     - ``stage_valid[2]`` or ``stage_valid[3]``
     - 69%
     -
   * - Correlation
     - ``corr``, ``corr_negated``
     - ``stage_valid[3]`` or ``stage_valid[4]``
     - 69%
     - 2.0 with the next row
   * - Held correlation (I)
     - ``corr_held``, ``corr_negated_held``
     - ``stage_valid[4]``
     - 34%
     -
   * - Bank read register, E2
     - ``word_read``
     - ``stage_valid[4]``, the cycle after E1
     - 34%
     - 3.6
   * - Coherent sums, E3
     - ``e3_i``, ``e3_q``, ``e3_abs_i``, ``e3_abs_q``, ``e3_n``
     - ``stage_valid[5]``
     - 34%
     - 5.6
   * - Magnitude, E4
     - ``e4_i``, ``e4_q``, ``e4_magnitude``, ``e4_n``
     - ``stage_valid[6]``
     - 34%
     - 4.5
   * - Bank write data, E5
     - ``bank_din``
     - ``stage_valid[7]`` (``write_slot``)
     - 34%
     - 3.3
   * - Bank address
     - ``bank_addr``
     - ``read_slot`` or ``write_slot``
     - 69%
     - 0.7 with the next two rows
   * - Read counter
     - ``read_hyp``
     - ``go`` or ``read_slot``
     - 34%
     -
   * - Write counter
     - ``write_hyp``
     - ``go`` or ``write_slot``
     - 34%
     -
   * - Carrier NCO, lower half
     - ``carrier_low``, ``carrier_carry``
     - ``go`` or ``sample_accept``
     - 3%
     - 2.6 with the next row
   * - Carrier NCO, upper half
     - ``carrier_high``
     - ``go`` or ``s1_valid``
     - 3%
     -
   * - Sample intake
     - ``sample_count``, ``s1_i``, ``s1_q``
     - ``sample_accept``
     - 3%
     - 2.8 with the next two rows
   * - Block flags
     - ``block_first``, ``block_dump``, ``block_final``
     - ``sample_accept`` in ``STATE_ARMED`` (``block_start``)
     - under 1%
     -
   * - Block sums
     - ``block_sum_i``, ``block_sum_q``
     - ``block_start`` or ``s2_valid``
     - 3%
     -
   * - Current code word
     - ``word_now``
     - ``switch_word`` with ``next_valid`` or ``take``, or ``take`` with
       ``now_valid`` low, and neither ``go`` nor ``restart``
     - 1%
     - 2.5 with the next row
   * - Next code word
     - ``word_next``
     - ``take`` with ``now_valid`` high and no ``switch_word``, ``go`` or
       ``restart``
     - 1%
     -
   * - Chip
     - ``chip``
     - ``restart``, or ``step`` with ``chip_end``
     - 10%
     - 1.8 with the next four rows
   * - Sample within the chip
     - ``sub``
     - ``restart`` or ``step``
     - 37%
     -
   * - Fill counter
     - ``fill_count``
     - ``restart`` or ``fill_step``
     - under 1%
     -
   * - Fetch address
     - ``fetch_addr``
     - ``restart`` or ``issue``
     - 1%
     -
   * - Request
     - ``rq_addr``, ``rq_tag``
     - ``issue``
     - 1%
     -
   * - Block phase
     - ``block_phase``
     - ``go``, a reduction step (``STATE_REDUCE`` with ``compared`` and
       ``phase_excess`` not negative), or ``sweep_done``
     - under 1%
     - 2.4 with the next row
   * - Phase excess
     - ``phase_excess``
     - ``STATE_REDUCE``
     - under 1%
     -

The existing gates of the wiped samples, the code window and the two
configuration registers stay as they were. The registers in the free clock
are the lane's control (``state``, ``sweep_count``, ``stage_valid``,
``compared``, ``ready``, ``sat``, ``nc_valid``), the sample pipeline flags
(``s1_valid``, ``s1_last``, ``s2_valid``), the bank's enables, which must
fall again after each access, the two prefetch flags and ``ack_tag`` and
``stale``, which load under several conditions with a hold in between, and
the mode bits, 36 registers a lane by the layout's count.

Between loads E2 to E5 and the adder tree now keep old values where they used
to take new ones. Nothing reads them then: E3 reads ``word_read`` and the held
correlation only in the cycle after their loads, the bank takes ``bank_din``
only in a write slot, and the sorter takes ``nc_value`` (``bank_din``) only
with ``nc_valid``.

Sorter and report
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 9 9

   * - Group
     - Registers
     - Gate enable, high in the cycle of the load
     - Gate open
     - Saving (mW)
   * - Lane list, one gate a lane
     - ``list_value``, ``list_hyp``, ``list_valid`` of that lane
     - ``clear``, ``draining``, or the lane's ``nc_valid``
     - 5%
     - 22.5 for the sorter and report
   * - Peak list
     - ``top_value``, ``top_lane``, ``top_hyp``, ``top_valid``
     - ``clear`` or ``chain_valid``
     - under 1%
     -
   * - Noise sum
     - ``triple_sum``, ``round_sum``, ``noise_carry``, ``noise``, and from
       release 1.2 ``removing``, ``remove_entry``, ``round_negative``,
       ``remove_carry``
     - ``clear``, any ``nc_valid``, or any ``nc_valid`` in the three cycles
       before (``noise_busy``), and from release 1.2 the end of the drain
       and each step of the peak removal
     - 9%
     -
   * - Report output
     - ``staged``, ``staged_valid``, ``pk_data``, ``pk_valid``
     - ``advance`` while a packet is staged or on the link (``staged_valid``,
       ``pk_valid`` or a word left to stage)
     - under 1%
     -
   * - Report word select
     - ``select``
     - a packet start, or ``advance`` while a word is left to stage
     - under 1%
     -

Inside a lane list each entry still chooses between holding, taking the
arriving sum and taking the entry above it. That choice rests on a 24-bit
compare of the arriving sum with every entry, which settles late in the
cycle, and the lane's gate already shuts the list outside the final block
and the merge, so entry gates would save little and put the compare on a
gate's early clock. The peak list keeps its entry choice for the same
reason.

The noise sum loads zero into its stages once the sums stop, and is still
only after three more cycles (the triple sums, the round sum and the carry
into the upper half). ``noise_busy`` is three registers on the free clock
that hold whether any ``nc_valid`` was high in each of the last three
cycles, so the gate shuts only when every noise register would load the
value it holds.

The report's word counter was a binary index decoded into the 20-way word
mux, and that decode set the release's setup margin (+0.116 ns at the slow
corner, from ``index[0]`` through six levels to ``staged[13]``). The counter
is now one-hot (``select``, one bit a word, all low when no word is left to
stage), so each bit of the staged word is an AND-OR of the fields that can
reach it. Up to 20 fields reach the low bits, and without four-input cells
that takes four or five levels, against six levels and a decode before. The packet and its timing at the port
are unchanged.

Top level
~~~~~~~~~

The broadcast stages of each bus with a valid bit keep the valid bit on the
free clock, and put the rest behind a gate (``acq_gated_pipe``) that opens
when the valid bit enters the stage. A lane reads the sample stream's data
only with ``st_valid``, the code words only with ``cd_valid``, and the
configuration only with ``cfg_valid``, and the sorter reads a final sum only
with its ``nc_valid``. A code request stage loads only when the tag entering
it differs from the tag it holds, because a lane changes its request address
and tag together and at least two cycles apart, so a stage that skips the
load holds what it would have loaded.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 9 9

   * - Group
     - Registers
     - Gate enable, high in the cycle of the load
     - Gate open
     - Saving (mW)
   * - Sample stream stages
     - I, Q, first sample and block flags
     - ``st_valid`` entering the stage
     - 3%
     - 10.4 for the top level
   * - Code word stages
     - lane, tag and word
     - ``cd_valid`` entering the stage
     - 9%
     -
   * - Configuration stages
     - lane, field and data
     - ``cfg_valid`` entering the stage
     - 0%
     -
   * - Final sum stages
     - sum and hypothesis
     - ``nc_valid`` entering the stage
     - 5%
     -
   * - Code request stages
     - address and tag
     - tag entering the stage unlike the tag held
     - 1%
     -

The control bus, the ready chain, the saturation flags and the valid bits
stay on the free clock.

No gate is added for a whole lane or the whole sorter. In the search window
every lane sweeps or streams, and once its groups are gated a lane clocks
only its control on the free clock. The sorter's gates already stay shut
outside the final block and the merge. Operand isolation of the adder tree
is left out too. The breakdown puts the combinational power of the whole
block at 13.4 mW, and the tree's inputs, the wiped samples and the code
window, change only while a block streams in or the window fills, so the
tree's logic is already quiet for most of the time outside the sweep.

Altogether the plan expects a saving of about 68 mW less about 2.5 mW for
the gates themselves (about 410 new gates, each clocked on every cycle: 26 a
lane, 16 in the sorter and report and 84 in the broadcast stages), so about
120 mW on the sustained workload.

The gated layout drew 109.1 mW in the sign-off (*Badgerhole-ACQ runs*,
power recovery, run 23), below the estimate, because the sorter and the
broadcast stages gave more than the breakdown had shown and the 464 gates
drew 1.7 mW.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 10 24

   * - Instance
     - Macro
     - Size (um)
     - Area (mm2)
     - Pins
   * - ``g_column[c].g_lane[l].u_lane.u_bank``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 0.150
     - A port functional, BM tied high, BIST pins tied off, A_DLY tied high
   * - ``u_code_feed.u_code_ram``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 0.028
     - as above

The SRAM timing figures in this section come from the macros' Liberty
models, the only view of the macros' timing that the kit gives, so they are
estimates, and so is sign-off timing at the macro pins.

The bank's read path binds. At the slow corner the clock-to-output is 6.42
to 6.73 ns, depending on slew and load, against a period of 7.692 ns:

=============================================  ===========
Term                                           ns
=============================================  ===========
Period                                         7.692
Setup uncertainty                              -0.231
Clock-to-output with 5% derate (6.73 x 1.05)   -7.067
Register setup                                 about -0.1
Left at equal clock arrival                    about 0.3
Early bank clock                               about +1.1
Left                                           about 1.4
=============================================  ===========

The output register therefore sits at the DOUT pins with no logic before it,
and the bank clock arrives about 1.1 ns ahead of the lane's registers at the
slow corner. The write side gives up those 1.1 ns and still keeps about
5 ns, because the bank's input setup is small and its input registers sit at
the pins.

The same early clock pays for the banks' input hold, and the fast corner
sets its size. At the slow corner the bank wants up to about 1.05 ns of hold
on its data and address inputs, which any lead over 0.7 ns covers together
with the register's clock-to-output (about 0.4 ns). At the fast corner the
lead shrinks with the cells to about a third, while the DIN hold is still
0.37 ns. With the hold uncertainty (0.05 ns) and the register's
clock-to-output (about 0.14 ns) a DIN path needs about 0.28 ns of lead to
meet hold with no hold cell, so the slow-corner lead must be about 0.9 ns or
more. The first aim was 0.6 ns, which gave 0.11 to 0.26 ns at the fast
corner. Every DIN path then leaned on hold cells padded to the flow's margin
(about 1,900 cells, 0.6% of the cell area), and sign-off read +0.018 ns of
hold at one DIN pin. The aim is now 1.1 ns, which gives about 0.3 to 0.45 ns
at the fast corner. The clock tree stage accepts 0.9 to 1.4 ns at the slow
corner, and the clock report holds the routed layout to 0.8 to 1.4 ns at the
slow corner and to at least 0.3 ns at the fast corner, per memory.

Hold buffers and delay cells together stay under 2% of the cell area, and
those on the SRAM inputs are a line of their own, at most 1%. The
hold-buffer report after clock tree synthesis gives both shares.

The code RAM reads in about 5.0 ns at the slow corner. It has room for the
same structure and uses it.

Floorplan
---------

Twelve banks do not fit two bank rows in a 3.5:1 outline, so the banks stand
in three rows of four columns, and the lane logic sits in the two bands
between the rows. The outline is 3.5:1, with its long edges north and south
facing the neighbours, at 62% utilization of the frozen design. The
floorplan script adds the area that the scan swap adds to the synthesized
cells, adds the macros, and snaps the result to the rows and sites:

=====================================================  ================================
Quantity                                               Value
=====================================================  ================================
Synthesized cells, frozen RTL (98,917 cells)           1.911 mm2
Scan swap of 24,618 registers                          0.357 mm2
Macros, 12 x 0.150 + 0.028                             1.829 mm2
Placed area                                            4.098 mm2
Core at 62%, 6.610 mm2 at 3.5:1                        4,809.87 x 1,374.25 um
Core snapped to 364 rows of 10,021 sites               4,810.08 x 1,375.92 um
Die, with 7.68 um and 7.56 um margins                  4,825.44 x 1,391.04 um
Bands, (1,375.92 - 3 x 191.34) / 2                     about 402 um each
West end, on the site grid                             260 um (260.16)
East end, at least                                     830 um
Column pitch, on the site grid                         978.24 um
Gaps between columns, 978.24 - 784.48                  193.76 um
East end, as left over                                 830.72 um
Least width, with gaps of 80 um                        about 4,468 um
=====================================================  ================================

This outline is the target outline for closure. RTL freeze was declared on
the first full layout, and a later RTL change needs a reason from a report, a
review or a failing test. The outline is wider than the least width, so its
width comes from the area. For another lane count the least width is
260 + 864.48 x (``COLUMNS`` - 1) + 784.48 + 830 um. Gaps of 80 um still
leave 40 um of rows between the keep-outs for the buffers of the links that
cross there. The clock tree, repair and hold cells then add about 0.24 mm2,
which brings the routed block to 66% (cells and macros over the core).

From release 1.1 on, the floorplan no longer derives the outline from the
netlist. It takes the die from release 1.0.1's held pin list and the core
from the die less the margins, so the outline and the pins stay as released.
The gated RTL of release 1.1 synthesizes to fewer cells, which puts the core
at 61.4%.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Placement
   * - North bank row
     - Banks of lanes 3c, orientation R0 (pins facing south), flush with the
       north core edge
   * - South bank row
     - Banks of lanes 3c+1, orientation MX (pins facing north), flush with
       the south core edge
   * - Middle bank row
     - Banks of lanes 3c+2, centred on the core's horizontal centre line. MX
       (pins facing north) in columns 0 and 2, R0 (pins facing south) in
       columns 1 and 3
   * - Bands
     - The north band lies between the north and middle rows, the south band
       between the middle and south rows. A lane's logic sits in the band
       that its bank's pins face, which puts lanes 0, 2, 3, 6, 8 and 9 in the
       north band and lanes 1, 4, 5, 7, 10 and 11 in the south band. Each
       band holds its own copy of the broadcast stages (``g_band[0]`` north,
       ``g_band[1]`` south)
   * - Columns
     - Column c at x = 260 + c x 978.24 um from the west core edge
   * - Gaps
     - 193.76 um between neighbouring columns, across all three bank rows.
       They carry the north-south wiring (clock trunk and the links between
       the bands)
   * - West end
     - 260 um wide and free of banks. The code RAM sits in its south-west
       corner at the south row's height, flush with the west and south core
       edges, MX (pins facing north). The sample front end sits in the south
       band at the west end. The west end stays free at the middle row's
       height, so the eastward buses can split into both bands there
   * - East end
     - 830.72 um wide and free of banks. It holds the sorter, sequencer,
       loader, report link and ring node

Each macro has a placement blockage over it and a keep-out of 20 um beside
it and 10 um at its pin and far edges, and the rows are cut there. The banks
block every signal layer from one band to the other, so every north or south
pin lies where there is no bank, at the east end or in a gap between columns.
The signal pins are on Metal2 on the north and south edges and on Metal3 on
the west edge:

================================================  =====  ===========================================
Pins                                              Edge   Place
================================================  =====  ===========================================
``smp_*``                                         west   south band, within 25 um of its centre line
``pk_*``, ``ring_out``                            north  east end
``ring_in``, ``ring_clk``, ``ring_rst_n``,        south  east end
``scan_*``, ``test_mode``
``clk``, ``rst_n``                                south  gap between columns 1 and 2
================================================  =====  ===========================================

The positions and budgets are in the integration notes (*Badgerhole-ACQ
integration notes*, Pins).

Clock tree
~~~~~~~~~~

The core centre (about x = 2,404 um) lies on column 2's banks, so ``clk`` and
``rst_n`` enter on the south edge in the gap between columns 1 and 2, the gap
nearest the centre, with its middle at about x = 2,118 um. The tree builder
grows the ``clk`` tree from that pin and balances every branch, those behind
the clock gates included. Leaves are clusters of at most eight sinks within
60 um, as the Liberty fanout limit of 8 requires, and the skew limit given to
the builder is 100 ps.

The memories are taken off the clock before the tree is built, so that the
builder does not balance them with the registers. After it, each memory's
clock pin gets a buffer of its own beside the pin, fed from the level of the
tree that reaches the memory's read register about 1.1 ns earlier at the
slow corner, counting 0.25 ns for that buffer and a tap. The tap is a
buffer beside the level's driver, which takes the long wire to the memory
off the tree's own net. Hung straight on the level, that wire made every
register below the level late, and the core clock's registers spread over
0.38 ns instead of 0.21 ns. A level below a clock gate is
never used, and a level keeps its fanout within 8. For a bank the read
register is the one on its read data, and for the code RAM, whose read data
passes a mux first, a register of the code feed stands in. The project's clock report
gives insertion delay, skew and the memory offset per column at both corners.

The trunk was first drawn by hand, with a tap per column and at each end in
both bands, and gave the builder only the tap nets and the gated nets. It
then built a separate tree under each, which it did not balance: the taps
arrived 0.49 to 0.79 ns after the root, the gated branches up to 1.03 ns, and
the core clock's registers spread over 1.34 ns. Hold repair then took 7,066
cells, over the 2% area limit. The tree from the pin spreads the registers
over 0.28 ns and needed about 2,400 hold cells. The runs are in
*Badgerhole-ACQ runs*, clock tree. The sample and ring clocks get small
trees of their own from their pins at the west and east ends.

The builder balances the tree on estimated wires. With the clock gates of
release 1.1 the tree is two levels deeper (about 2.3 ns to the registers),
and once routed its long nets to the east carried up to a third more
capacitance than estimated, while the long trunks to the west, on the upper
layers, had less resistance. The east end's registers then came about
0.2 ns after the west end's, and the core clock's registers spread over
0.39 ns against the limit of 0.35 ns. The ECO stage therefore evens out the
routed trees before its timing repair: the layout tool resizes tree cells
(and may add some), routes what changed and extracts again, round by round,
and keeps a round only where the skew falls. The registers then spread over
0.27 ns by the sign-off's extraction, and the tree's mean insertion delay
grows by about 0.26 ns, as the repair makes many of the tree's cells
smaller. The memories' taps stay as the tree stage placed them, so their
lead on their lanes grows to 1.19 to 1.35 ns at the slow corner, inside the
window that the clock report checks (0.8 to 1.4 ns), and the hold repair
that follows pads for the tree as it then stands. The runs are in
*Badgerhole-ACQ runs*, release 1.1, run 26.

Reset trees
~~~~~~~~~~~

Each domain's synchronized reset reaches the clears of its registers
through a tree that the placement builds like a clock tree. The core reset
has 22,739 clears, the sample reset 793 and the ring reset 1,076. The clears
are split at the core's middle, so that no net serves both bands across the
middle bank row, and then halved across the wider side of their box until
no group holds more than eight. One buffer stands at the middle of each
group, and the buffers are grouped again in the same way, level by level,
up to one top buffer, beside which the synchronizer's select mux is placed.
Leaves are ``sg13g2_buf_2``, the next levels ``buf_4`` and ``buf_8``, and
the upper levels ``buf_16``. From the third level up, each branch longer
than 500 um gets a chain of ``buf_16`` repeaters every 500 um, and these
nets have double spacing. Electrical repair leaves every tree net alone.
Left to itself it cut the reset nets into pieces of about 100 um against
crosstalk, which made chains up to 35 buffers deep and up to 5.1 ns of
insertion at the slow corner. The planned tree has 5 levels of groups and
up to 5 repeaters on the longest branch, so every clear of the core reset is
5 to 10 buffers from the mux. The reset tree report gives depth, insertion
delay, spread, and recovery and removal slack by corner and mode.

Power grid
~~~~~~~~~~

The supplies are ``VDD`` and ``VSS``. The grid has Metal1 followpins on the
rows and vertical TopMetal1 straps, 3.28 um wide with one strap of each net
every 60 um, which are the block's supply pins. The rails reach TopMetal1
through via stacks. Nothing is drawn on TopMetal2.

Horizontal Metal5 straps (2.2 um wide at a 38 um pitch) are drawn only over
the SRAMs, where they catch the macros' vertical Metal4 rails and drop to
TopMetal1. There are none across the bands, because Metal5 straps there
would run parallel to the Metal1 rails with no vertical layer between them,
and the grid generator cannot join the two. ``VSS!`` runs over the macro's
full height, ``VDD!`` only in the 38.8 um at its pin edge, and ``VDDARRAY!``
above 45.5 um, so at least one ``VDD`` strap must cross each macro within the
``VDD!`` band. Straps starting 8.9 um from the macro's edge put one there in
either orientation and on both macro sizes. ``VDD!`` and ``VDDARRAY!`` both
connect to ``VDD``.

Static IR drop is checked with each rail fed only where the chip's TopMetal2
straps will cross the TopMetal1 pins. Of the 3% allowed in all, the block
keeps its own drop to 2% per rail from those crossings to any cell, and the
chip grid takes the other 1%. The SRAMs' power comes from their Liberty views alone, so the drop near the
macros is an estimate. The crossing pitch is in
the integration notes (*Badgerhole-ACQ integration notes*, Supply).

Test
----

Every flip-flop is a scan flop. The clock gates are ``sg13g2_slgcp_1``,
instantiated through ``acq_clock_gate``, with the test enable on
``scan_en``, so every gated register shifts. The library keeps no latch
outside the clock gates, so there are no lockup latches, and every chain
stays inside one clock domain. The chains are stitched by location after the
first global placement:

=========  ===============  =====================================================
Chains     Domain           Stitching
=========  ===============  =====================================================
6          ``clk``          cut at equal register counts from one path that
                            runs up one column and down the next from the
                            west, and then through the east end
1          ``smp_clk``      the sample front end
1          ``ring_clk``     the ring node
=========  ===============  =====================================================

No chain ends on a synchronizer's first stage. Hold is repaired with the
shift paths timed. A scan shift simulation pushes a pattern through every
chain.

Restricted library
------------------

For this product the foundry approved only part of the standard-cell library.
A script reads the installed PDK and writes the approved cell list. Every
step of the flow uses only that list, including tie, fill, clock tree and
hold cells, and a check finds no off-list instance in the routed netlist or
among the GDS cell references.

==========================================  ==================================================
Rule                                        Cells removed
==========================================  ==================================================
Four-input NAND, NOR, AND and OR            ``sg13g2_nand4_1``, ``sg13g2_nor4_1``,
                                            ``sg13g2_nor4_2``, ``sg13g2_and4_1``,
                                            ``sg13g2_and4_2``, ``sg13g2_or4_1``,
                                            ``sg13g2_or4_2``
Compound gates with a four-high stack       none beyond the four-input gates, found from the
                                            PDK's transistor netlists
The 4:1 mux                                 ``sg13g2_mux4_1``
Latches outside the clock gates             ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``,
                                            ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,
                                            ``sg13g2_dllrq_1``
Tri-state cells and the bus holder          ``sg13g2_ebufn_2/4/8``, ``sg13g2_einvn_2/4/8``,
                                            ``sg13g2_sighold``
The two longest delay cells                 ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
==========================================  ==================================================

The clock gates ``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1`` stay, and the
design uses only the second. Hold is fixed with buffers and the one delay
cell that remains, ``sg13g2_dlygate4sd1_1``. Synthesis builds wide functions
from two- and three-input gates.

Sizing at the first synthesis
-----------------------------

``LANES`` may lie between 6 and 12, and it is set to the value whose cell
count comes nearest 115,000. The first synthesis ran at ten lanes and
counted the cells by unit:

=================  ============  ==========  =====================
Unit               Logic cells   Registers   Note
=================  ============  ==========  =====================
``u_lane``         5,196-5,236   1,348       each of ten
``u_sorter``       18,182        3,206       about 1,800 a lane
``u_smp_front``    2,598         1,186
``u_ring_node``    3,796         977
``u_cfg``          802           117
``u_seq``          857           201
``u_code_feed``    318           81
``u_report``       616           72
top level          2,115         1,729       broadcast stages
total              83,815                    standard cells
=================  ============  ==========  =====================

Each lane adds about 7,300 cells with its share of the sorter, so 115,000
cells would take about 14 lanes, which is outside the range. Twelve lanes
come nearest, and ``LANES`` is 12. The synthesis at twelve lanes gave:

=======================  ===============================================
Figure                   Value
=======================  ===============================================
Standard cells           98,602 (95,896 logic, 2,704 buffers, 2 ties)
Registers                24,618
Sorter                   21,469 cells
Cell area                1.907 mm2
SRAMs                    13 (12 banks and the code RAM), 1.829 mm2
=======================  ===============================================

A lane came out at about 5,200 cells, well below the 7,000 to 9,000 that
were expected, because one adder tree serves I and Q on alternate cycles. The
sorter came out above the expected 10,000 to 14,000. Twelve banks do not fit
two bank rows in the 3.5:1 outline (six banks in a row need 4,907 um), so
the floorplan has a third, central bank row. The outline is fixed at RTL
freeze from the frozen design's area, at 62% utilization and 3.5:1, and joins
the sign-off targets then. Until then it is the one derived above from the
first synthesis.
