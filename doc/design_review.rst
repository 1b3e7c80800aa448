Badgerhole-ACQ design review
============================

The plan was reviewed before any design work by three reviewers who had no
part in it and were given only the requirements and the plan. Each looked for
one kind of fault (ordinary operation, then limits, errors and mode changes,
then the budgets). They worked concrete cases through the plan step by step,
recomputed its budgets, and reported only faults that they could show with a
failing case. Findings R1 to R9 come from that pass. A second pass worked six
more cases (C1 to C6) through the plan by reading it. When the first synthesis set ``LANES`` to 12, the changed floorplan (three
bank rows) was reviewed again by a reviewer who had only the requirements
and the changed plan, which gave T1 to T6. The clock tree changed at the
first full layout (the tree builder now balances the whole core clock tree
from the pin), and that change was reviewed the same way, which gave K1 to
K3. At closure the reset distribution became a planned tree and the memory
clock lead grew from 0.6 to 1.1 ns, and that change was reviewed the same
way, which gave P1 to P5. For release 1.1 the clock gating plan
(*Badgerhole-ACQ specification*, Clock gating) was reviewed the same way,
by a reviewer who had only the requirements and the specification, which
gave G1 to G5. That reviewer also worked the gating through every group's
enable against the data flow, the five-cycle accumulation loop, the early
gate clock against the enables at the slow corner, each domain's reset
alone, and scan shift and capture, and found those cases held. For release
1.2 the plan of the noise sum change (*Release 1.2: noise sum without the
peaks*) was reviewed the same way, by a reviewer who had only the
requirements, that plan with its RTL patch and the interface sections it
cites, which gave E1 to E5. The bench run that E4 asked for then found E6. That reviewer worked the subtraction while the
peak list or the total could still change, ties at and below the eighth
peak, every end of a search during the subtraction, the ring's snapshot,
saturated sums, scan shift and each reset alone, partly in small
simulations of the patched sorter, and found the arithmetic and the
sequence held in each. Every finding was fixed
in the plan or settled in the interface specification (*Badgerhole-ACQ
interface*), and each is covered by the test or run in its last column. Tests
are named by their testbench plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the midpoint cell estimates the sizing rule picks 12 lanes. Six
       banks in a row need 4,907 um and the 3.5:1 outline is about 4,700 um
       wide. At ten lanes the east end had no margin.
     - high
     - The two-row floorplan is stated for 6 to 10 lanes with its minimum
       width. Eleven or twelve lanes need a third bank row and a new review.
     - Cell count by unit and the ``LANES`` choice in the run records, and
       the floorplan check in CI
   * - R2
     - GPS with P = 3,600 and n = 0. Hypotheses 449 to 511 cross from chip
       1,022 to chip 0, and a whole-word feed shifts in the unused bit 15 of
       word 63, which puts every later code sample one chip off.
     - high
     - The prefetch follows a chip pointer that wraps at the code length to
       word 0, bit 0.
     - ``+test=wrap``, for GPS L1 C/A, BeiDou B1I and Galileo E1 against
       the model
   * - R3
     - A ring reset while the loader copies lane 3 clears the registers
       under the copy. Lanes 3 to 9 start at frequency 0 and phase 0 and
       the report is wrong with no error. A code write can be torn the same
       way.
     - high
     - The core commits a copy or a code write only if the ring reset flag
       stayed low over the commit window, and otherwise drops it with its
       status.
     - ``+test=ring_reset``, with a ring reset in each cycle of the copy and
       of a code write
   * - R4
     - A command round trip takes about 300 ns and a code-write frame
       200 ns. Code written back to back overruns the handshake, and the
       node cannot stall the ring.
     - medium
     - The node answers busy while the previous command is crossing, and the
       interface specification gives the spacing that is never answered busy.
     - ``+test=code_busy``, back to back with retries and at the stated
       spacing with none busy
   * - R5
     - A core reset of 20 ns is shorter than a ring cycle and a two-flop
       synchronizer can miss it. The ring accepts a START that then runs
       after the reset.
     - medium
     - Each raw reset sets the other domains' flags asynchronously. A command
       pending at a core reset is dropped and recorded in ``STATUS``.
     - ``+test=core_reset_start``, with a minimum-length core reset at each
       cycle of a START, and the crossing check
   * - R6
     - With ``pk_ready`` low after word 5 of a report, a new START released
       the results, and ``pk_data`` changed under ``pk_valid`` or the packet
       was cut.
     - medium
     - The report has its own output buffer, freed by its last transfer. A
       started packet completes, and START is refused until the report has
       left.
     - ``+test=backpressure``, with ``pk_ready`` low in mid-packet while
       START and ABORT are sent
   * - R7
     - With a bank clock 0.3 ns early and one delay cell left, each bank data
       input needs three delay cells and each address input two, about 1.5%
       of the cell area against a 2% hold limit.
     - medium
     - The bank clock arrives about 0.6 ns early at the slow corner, and the
       SRAM inputs get their own hold line of at most 1% of the cell area.
     - The hold-buffer report after clock tree synthesis, and the bank
       offset per column
   * - R8
     - The NCO advances only on streamed samples while the code phase
       follows the block number, so one dropped block leaves the carrier 44
       steps behind. A free-running 16-bit count also wraps in mid-search.
     - low
     - A block dropped during a search ends it with ``OVERRUN``. The lanes
       count blocks from the search's first block and keep the block start
       phase reduced modulo the code length.
     - ``+test=overrun``, with the sample rate raised until blocks drop in
       mid-search
   * - R9
     - With five columns the core centre lies on column 2's banks and column
       0 starts at the west edge, so the planned centre gap and bank-free
       west end do not exist.
     - low
     - ``clk`` and ``rst_n`` enter at the gap between columns 2 and 3, the
       front end and code RAM sit in column 0's band, and the east end takes
       the width left over.
     - The floorplan check in CI, and the clock report of insertion delay
       and skew per column
   * - C1
     - One search started just before and just after a block boundary begins
       at block 1,000 or 1,001, and its peak moves by 44 samples. The header
       gave only a block count, the same both times.
     - high
     - The header and the result registers carry the number of the search's
       first block, and P + h refers to that block's first sample.
     - ``+test=review``
   * - C2
     - A reset flag rises at any time against the receiving clock. A pending
       command can be cleared while its drop is not recorded. RTL simulation
       shows a clean edge.
     - medium
     - The flag passes an asynchronously set flop and two ordinary flops
       before any logic uses it, and the commit window is longer by that
       delay.
     - ``+test=resets``, and the crossing check of each flag
   * - C3
     - A core reset during a code RAM write changes the address under the
       write enable and can write another word. The user reloads only the
       dropped word, and the next search uses damaged code with no error.
     - high
     - A core reset sets ``CODE_WORDS`` to 0, and START is refused until the
       whole code has been loaded again.
     - ``+test=review``
   * - C4
     - A core reset after seven words of a report cuts it short. The receiver
       takes the next header as word 8 and stays out of frame for every
       later report.
     - high
     - Bit 31 is set only in the header, and a receiver restarts its packet
       at any word with bit 31 set.
     - ``+test=resets``, whose monitor frames packets by bit 31 alone
   * - C5
     - With the core held in reset until both buffers are full, the first
       samples of the third block are lost. The block completes after a
       buffer is freed and passes as valid.
     - medium
     - The buffer is chosen at a block's first sample. With none free then,
       the whole block is dropped and counted.
     - ``+test=review``
   * - C6
     - A START request is high at a ring edge while ``rst_n`` is low for
       4 ns. The core leaves reset before the ring can withdraw the request
       and runs the START that the ring records as dropped.
     - medium
     - Every reset has a minimum length that covers the flags, the
       withdrawal of a pending request and the handshakes.
     - ``+test=core_reset_start``, and ``+test=resets`` at the minimum length,
       alone and together
   * - T1
     - With 12 lanes in four columns, a 680 um east end and a column pitch
       of 950 um do not add up to the 4,750 um outline (175 um are left
       over), and the east end would hold the sorter and the control units
       at about 76% local density.
     - medium
     - The floorplan script derives the column pitch from the outline with
       an east end of at least 830 um, which brings it near 60%.
     - The floorplan check in CI (macro positions and keep-outs) and the
       placement density map
   * - T2
     - The sample pins at the middle of the west edge land on the code RAM,
       which is centred on the middle bank row there, and only Metal5
       reaches them.
     - medium
     - The sample pins sit on the west edge at the height of the band that
       holds the front end.
     - The floorplan check in CI (pin sides and positions)
   * - T3
     - With the code RAM in the middle of the west end, the only crossing
       between the bands west of the first column gap is a 23 um slot, too
       narrow for the second band's copy of the broadcast buses.
     - medium
     - The code RAM moves to the south bank row's height at the west end
       (MX, pins facing north), which leaves the whole west end free at the
       middle row's height.
     - The floorplan check in CI, and global routing overflow at the west end
   * - T4
     - Sign-off gives the block the whole 3% of static IR drop at the chip's
       TopMetal2 crossings, but the chip grid's own drop adds to it.
     - medium
     - The block takes 2% and leaves 1% to the chip grid. The block's
       sign-off configuration holds its drop to 2% as a goal, and the
       integration notes state the split.
     - The sign-off IR-drop figure against its 2% goal
   * - T5
     - The plan's sizes still quoted 115,000 cells, 11 SRAMs and lane and
       sorter estimates that the first synthesis did not bear out.
     - low
     - The specification states the sizes from the first synthesis: about
       98,000 cells and 13 SRAMs at 12 lanes.
     - The cell count by unit in the run records
   * - T6
     - The configuration bus was fed from the west end, but the loader and
       the sequencer sit at the east end, so a 4 mm link had no stated
       route or register stage.
     - low
     - Configuration and control run west from the east end, one register
       stage per column in each band. The remaining long links (block offer
       and take, ready, code writes) are registered at both ends.
     - Placed and routed timing of those links
   * - K1
     - The memory's clock level was aimed at its read register alone, but
       input hold is checked from the 76 registers that drive each bank.
       With a common point one level above, an input register 0.28 ns early
       leaves an offset of about 0.28 ns, so each input needs three delay
       cells and the SRAM inputs' 1% hold budget is missed.
     - medium
     - The level is aimed at the earliest of the read register and every
       register behind the memory's inputs, through buffers.
     - Memory offsets in the clock tree stage's log, and the SRAM-input line
       of the hold-cell check
   * - K2
     - The offset was never measured after the memory's buffer was added.
       The script took the nearest level without a tolerance, so a buffer
       and wire slower than the 0.12 ns allowed left the offset short
       unseen (lane 2 read 0.42 ns at the slow corner).
     - medium
     - After the buffers are in, the stage times each memory's least lead
       at both corners, moves a memory short of 0.45 ns one level up, and
       stops the run if any lies outside 0.45 to 1.0 ns at the slow corner.
     - Clock tree stage, and the clock report among the project's checks
   * - K3
     - The buffer of a memory in R0 was put 12 um below the macro, so its
       top edge lay inside the 10 um keep-out and the legalizer moved it.
     - low
     - The buffer goes one row outside the keep-out at the pin edge.
     - check_placement in the clock tree stage
   * - P1
     - The reset tree's upper levels run up to 500 um between buffers and are
       kept from electrical repair, which had cut reset nets into pieces of
       about 100 um against crosstalk. A glitch on a net of level k clears up
       to 8^k registers, and no figure of the routed tree's coupling is
       given.
     - medium
     - Long branches get ``buf_16`` repeaters every 500 um and double
       spacing. Electrical repair's own estimate of reset nets that a
       switching neighbour could flip names none of the tree's nets (it named
       six while the top level had no repeaters). Coupling on the routed
       wires is not measured, which the README lists as open.
     - Placement stage log; README, not yet done
   * - P2
     - The routed check of the fast-corner lead took 0.2 ns, below the 0.28 ns
       that the specification derives for DIN hold without hold cells, so a
       layout needing a hold cell on every DIN bit of a bank would pass.
     - low
     - The check now wants at least 0.3 ns at the fast corner for every
       memory.
     - Clock report among the project's checks
   * - P3
     - The hold gain was shown with the flow's extraction, while the figure
       it improves on (+0.018 ns) came from the sign-off.
     - low
     - The ECO and final stages now extract as the sign-off does, and the
       worst-path record gives the sign-off's own hold at the DIN pins.
     - Worst-path record in the runs
   * - P4
     - The top buffer of the core reset tree sits at the middle of all the
       clears, which lies on the middle bank row, and repeaters spaced along
       a branch can fall on a bank, so the legalizer moves them far from
       their planned place.
     - low
     - Every tree buffer and repeater that lands on a memory or within 10 um
       of it moves to the nearer bank edge before legalization.
     - check_placement in the placement stage
   * - P5
     - Halving by count was read as making 4,096 leaves of five or six
       clears for the 22,739 clears of the core reset, 1,253 more buffers
       than groups of eight need.
     - not a fault
     - No change. The first half of each split takes whole groups of eight,
       so the tree has exactly 2,843 leaves (3,251 buffers before
       repeaters), as the placement log shows.
     - Placement stage log
   * - G1
     - The plan measured a bank's clock lead against its read register
       ``word_read`` only. With ``bank_din``, ``bank_addr`` and the bank
       enables now behind other gates, the E5 branch can arrive 0.05 ns
       earlier than the E2 branch at the fast corner, so a lead of 0.31 ns
       at ``word_read`` leaves -0.02 ns of hold at all 64 DIN pins while
       the lead check passes.
     - medium
     - The lead is taken against the earliest of the read register and the
       registers that drive the bank's inputs, at both corners, and the
       tap's level is chosen from that register. The specification now says
       so.
     - Memory lead report of the clock tree stage, the sign-off's hold at
       the bank pins, and the hold-cell share among the project's checks
   * - G2
     - "The level above that gate" read as the E2 gate's own driver gives a
       lead of only 0.5 to 0.7 ns at the slow corner, below the 0.9 ns that
       the clock tree stage accepts.
     - low
     - The tap's level is found by walking up from the earliest register
       through any gate to the level about 1.35 ns ahead of it, and never
       below a gate.
     - Memory lead report of the clock tree stage
   * - G3
     - The plan counted about 230 new gates. Its own tables give 24 a lane,
       16 in the sorter and report and 84 in the broadcast stages, about
       390 in all, which costs about 2.5 mW at the breakdown's rate for a
       gate, not 1.5 mW.
     - low
     - The count and the gates' own power are restated. The estimate
       becomes about 120 mW, still under the 140 mW limit.
     - Clock gate count of the synthesis, and the sign-off's power on the
       routed layout
   * - G4
     - Both bands carry every code word, up to 10 words a lane a block
       period, so the code word stages are open in about 9% of cycles (16%
       with BeiDou), not 2%.
     - low
     - The rate is restated. It moves the saving by under 0.1 mW.
     - Enable rates of the power breakdown
   * - G5
     - Outside the gating: the merge shifts 12 x 8 = 96 entries out one a
       cycle, so it cannot take the 80 cycles of the report budget.
     - low
     - The budget's row is 100 cycles for the merge and header, and the
       margin 119 cycles. The measured latency (1,226 cycles) is unchanged.
     - ``FIGURE report_latency_cycles`` of the sustained workload
   * - E1
     - The plan counts four new registers of six flops, but its method
       section said five new flops join the chain. Stitching five would
       leave one new flop off the scan chains.
     - medium
     - The plan says six flops, and the scan view of the netlist stitches
       every register that the released chains lack (six, chain 5 grows
       from 3,794 to 3,800).
     - Scan flush of the ECO's netlist through every chain, with each
       chain's length from the ECO's chain list (``make eco-scan-flush``)
   * - E2
     - The plan says the noise gate's tree drives 69 flops. The group also
       holds the triple sums, so it is 173 flops before the ECO and 179
       after, and the case for keeping the tree rests on that load.
     - low
     - The figure is corrected.
     - Core clock skew and clock slew of the sign-off on the ECO's layout
   * - E3
     - The sorter's new assertion covers only the cycles of ``removing``. A
       sum that arrives in the last two cycles before ``done`` changes the
       noise sum after ``done`` with no assertion failing. The sequencer's
       wait of 32 cycles and the 96-cycle drain keep this from happening.
     - low
     - The check of zero sums now spans ``round_negative`` and
       ``remove_carry`` too, and a second assertion lets the noise sum and
       the peaks change only in a cycle after a sum, a clear or a step of
       the merge or the removal. A sum after ``done`` is still not asserted
       against, since the sequencer never lets one come.
     - Sorter assertions in every bench run of the patched RTL
   * - E4
     - The subtraction adds about eleven cycles in which a search can end
       with no report, and no bench run ends a search there.
     - medium
     - A bench run of its own sweeps ABORT, a sample reset, a core reset
       and a ring reset across those cycles and checks each outcome against
       the interface and the next search's report.
     - ``acq_removal_ends_tb`` (ECO bench patch), and the model tests of
       ties at the eighth place and of saturated sums
   * - E5
     - The plan named the synthesized netlist as the reference of the
       equivalence proof, which could not see a synthesis fault.
     - low
     - The plan now says that the ECO's final netlist is proved against the
       patched RTL, which is what the proof does (the synthesized netlist
       is the sign-off's ``files.synth``).
     - ``make eco-equiv``
   * - E6
     - The interface let an ABORT or a sample reset end a search until the
       header is presented. The core starts the report three cycles before
       ``pk_valid`` rises with the header, so an ABORT that it takes in the
       two cycles after that is ignored and the report goes out. Release
       1.1 does the same.
     - low
     - The interface states the boundary in core cycles before the
       header's ``pk_valid``. The design is unchanged.
     - ``acq_removal_ends_tb``, whose sweeps step across the boundary one
       core cycle at a time
