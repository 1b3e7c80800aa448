Release 1.1
===========

Release 1.1 is the block's power recovery. Release 1.0.1 drew 185.6 mW on
the sustained workload, and more than half of it was clock for registers
that held their value or carried nothing used. Release 1.1 gates those
registers (*Badgerhole-ACQ specification*, Clock gating) and keeps the
interface, the reference model, the testbench, the outline and the pins of
release 1.0.1. The specification now states a power limit of 140 mW, which
``signoff/acq.toml`` holds as a goal on ``power_mw``.

Plan and review
---------------

The plan lists every gated group with its enable, the cycle in which the
enable is computed, the gate's place in the tree, its behaviour in scan
shift and in each reset, and the saving expected from the breakdown of
release 1.0 (about 68 mW, so about 120 mW). A reviewer who had only the
requirements and the plan worked the cases named for the change through it
and found five faults, G1 to G5 in the design review table. The medium one
(G1) was that the plan measured a bank's clock lead against its read
register alone, while its input registers now sit behind other gates. The
clock tree stage already takes the lead against the earliest of them, and
the specification now says so. Writing the RTL found two more rows that the
plan had too wide: ``chip`` moves only at the end of a chip, and the block
flags load only on a block's first sample, so each got a gate of its own.

RTL and checks
--------------

The lanes got 26 gates each, the sorter one for each lane list, the peak
list and the noise sum, the report two, and each bus stage with a valid bit
or a request tag a gated data stage (``acq_gated_pipe``). 464 gates stand in
the routed netlist, against 52 in release 1.0.1. The report's word counter
became one-hot, which took away the decode that set release 1.0.1's setup
margin.

==========================================  =============  =============
Check                                       Release 1.0.1  Release 1.1
==========================================  =============  =============
Locked bench, twelve runs                   pass           pass
Report latency (cycles)                     1,226          1,226
Synthesized cells                           98,800         94,340
Registers                                   24,618         24,636
Four-state check after reset                pass           pass
Gate checks (``make gate-checks``)          not present    pass
Mutant proofs, nine tasks                   pass           pass
==========================================  =============  =============

The sign-off's bench refuses files that bind into the design, so the gate
checks (``tb/acq_gate_checks.sv``) run as the project's own, on the workload
run, and fail on release 1.0.1's RTL in seven groups
(``make gate-checks-test``). The four-state check now starts at the first
core cycle after the resets, because the one-hot word select clears itself
within 23 cycles without a reset and the old wait hid the failing input. The
mutant proofs model the clock gate as its latch and AND, since a black box
made every gated register's clock free (``runs/bench_mutants.rst``).

Layout at placement and clock tree
----------------------------------

The outline and the pins are release 1.0.1's. The floorplan takes the die
from the held pin list (``flow/pins_release_1_0_1.txt``) and places every
pin from it, and ``make check-views`` compares the new LEF's pins with the
list (it fails on a pin moved by one track). The gated netlist fills 61.4%
of the core where release 1.0.1 filled 61.9%. The placement moves each gate
to the centre of its registers before the reset trees and the tree.

After the tree, at the slow corner with placement parasitics, the gate
enables had at least +1.32 ns of slack (``u_report.u_select_gate``), and each
gate's clock arrived 0.17 to 0.94 ns before its registers (``make
gate-report``). The tree's latency rose from 1.70 to 1.82 ns in release
1.0.1 to 2.18 to 2.31 ns, by the gates and their subtrees. Repair after the
tree left +1.218 ns of setup and 11 hold buffers. The memory clock leads at
the tree stage were 0.98 to 1.13 ns at the slow corner and 0.35 to 0.50 ns at
the fast one, inside the stage's window.

=====================================  =============  =============
Step                                   Release 1.0.1  Release 1.1
=====================================  =============  =============
Synthesis cells kept                   94,814         90,376
Electrical and timing repair           13,148         13,031
Clock trees                            5,617          7,199
Reset trees                            3,567          3,569
Tie cells                              2,552          2,556
Hold cells                             234            1,006
Port buffers                           82             82
Memory clock taps, relays and buffers  33             32
Routed netlist                         120,047        117,851
=====================================  =============  =============

The counts are ``flow/cell_breakdown.py`` on each final netlist. The gates'
subtrees add 1,582 clock buffers. Hold cells rose from 234 to 1,006. Hold repair
at global route added 994 of them for 173 endpoints, and the endpoints that
its log names are scan inputs (``SCD``) of registers behind gates, whose
clock comes later than that of the register before them on the chain. The
endpoints were not counted by kind. They take 0.322% of the cell area (0.002% on the
SRAM inputs) against the 2% allowed, by the project's hold check.

Run 23: power, timing and clocks
--------------------------------

Run 23 is ``signoff run --only power,slack,electrical,clocks`` on the routed
gated layout, built from the RTL and layout scripts of commit ``d5a0d22``,
which later commits keep. It passed every item::

    PASS  electrical   19 of 19 items passed, 703 s
    PASS  slack        39 of 39 items passed, 707 s
    PASS  clocks       22 of 22 items passed, 1113 s
    figures: power_mw=109.11 period_ns=7.692 setup_slack_ns=1.0551 hold_slack_ns=0.077064

=====================================  =============  =============
Figure                                 Run 22         Run 23
=====================================  =============  =============
Power, sustained workload              185.6 mW       109.1 mW
Clock class (sign-off)                 37.1 mW        20.6 mW
Sequential class (sign-off)            91.3 mW        34.5 mW
Setup slack, ``func``, slow corner     +0.116 ns      +1.055 ns
Hold slack, fast corner                +0.074 ns      +0.077 ns
Core clock skew (sign-off)             0.271 ns       0.392 ns
Global route overflow (tracks)         101            320
Router violations                      0              0
=====================================  =============  =============

The worst setup path is now the noise sum gate's enable, from a final-sum
flag stage to ``u_sorter.u_noise_gate`` (+1.055 ns), followed by the sorter's
lists (+1.061 ns). ``runs/power_recovery.rst`` splits the power of both
layouts by unit, lane register group and class.

The core clock's skew rose from 0.271 to 0.392 ns, over the project's own
limit of 0.35 ns. The east end's registers, where the sorter's gates drive
272 registers each, arrive about 0.19 ns after the west end's. A tighter
skew bound for the tree builder (0.07 and 0.05 ns in place of 0.1) gave the
same tree, so the item stands in ``signoff/pending``. Setup and hold are
met with margin, and the sign-off sets no skew limit of its own.

Runs 24 and 25: the whole sign-off
-----------------------------------

Run 24 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``1a654bc``. It rebuilt the same layout as run 23, byte for byte in the
final DEF and the views, and the sign-off passed 28 of its 29 checks::

    FAIL  rtl          5 of 6 items passed, 3419 s
            fail registers: 417 of 21165 registers' next states differ from the RTL: u_sorter.g_list[0].list_valid[0], ...
            note: 3472 registers of the RTL have no partner: peak_hyp[63], peak_hyp[64], ...
            note: 3472 registers of the final netlist have no partner: u_sorter.g_list[0].list_hyp[0][0], ...
    SIGNOFF FAIL acq (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, levels, faults, record

The lane lists of the sorter now sit in a generate block, one per lane, and
the list's tail and the peak list reach other units through aliases
(``head_value``, ``peak_value``). The RTL reader names those registers by the
aliases, while synthesis keeps the arrays' own names, so 3,472 registers
found no partner on either side, and the 417 that did (the valid bits)
differ only because their inputs come from unpaired ones. The final netlist
is proved equal to the RTL by ``make equiv-final`` in the same run. The
sorter's registers are therefore listed under ``[[retimed]]`` in
``signoff/acq.toml``, as the sign-off's manual asks for registers that it
cannot pair, and run 25 (``signoff run --only rtl``) on the same layout then
passed 6 of 6 items in 347 s. The whole sign-off has not been run again
with the entry.

Of the project's own checks in run 24, the four-state check, the cell
audit's tests, the floorplan check, the scan flush, the equivalence of the
final netlist, the own layout checks (with the skew listed as open), their
failing inputs, the view check and both saturation runs passed, and
``make equiv-final-test`` failed (below). Run 24 was stopped during ``make
mutant-proofs`` to free the machine for the CI run below, so the mutant
proofs, the gate checks and the reset report did not run in it. The mutant
proofs and their damaged copies ran on the same files beside run 24's
sign-off (all ten tasks proved, ``late`` in 25 minutes, and every damaged
copy failed), and the gate checks and their failing input on the same RTL
earlier in the day.

Run 24 recorded its figures in ``runs/signoff.csv``. Against run 21:

=====================================  =============  =============
Figure                                 Run 21         Run 24
=====================================  =============  =============
Power, sustained workload              185.6 mW       109.1 mW
Setup slack, ``func``, slow corner     +0.116 ns      +1.055 ns
Setup slack, ``shift``, slow corner    +2.761 ns      +3.087 ns
Hold slack, fast corner                +0.074 ns      +0.077 ns
Static IR drop (VSS)                   0.096%         0.086%
Mutants caught, both draws             93%, 90%       90%, 95%
Coverage, lines and branches           98.7%, 98.9%   98.8%, 98.9%
Synthesized cells                      98,800         94,340
Cell area                              2.478 mm2      2.478 mm2
=====================================  =============  =============

The mutant figures count the sorter cases, which the sign-off runs as an
extra bench. At a release only the locked bench counts, and there they are
86.7% and 85% (``runs/bench_mutants.rst``). Of the project's own checks,
``make equiv-final-test`` failed in run 24: its damaged copy changed a gate
on the report's word select, which a port shows only after a whole search,
and the proof ended without an answer instead of with a difference. The
damaged gate now sits on the ring node's input symbol, and the test then
failed the copy as it must (not equivalent, 239 s).

Run 26: the routed clock trees evened out
-----------------------------------------

The core clock's skew (0.392 ns in runs 23 and 24) is the third attempt's
subject. The first two bounded the tree builder's skew more tightly (0.07
and 0.05 ns), which gave the same tree. For the third, the register clock
arrivals were read at each stage, by the own clock report's rule (the mean
of the early and late arrival at the slow corner):

=============================================  =======  =======  =======
Stage of the run 23 layout                     Min      Max      Skew
=============================================  =======  =======  =======
Tree built, wires estimated                    2.175    2.312    0.137
Memory taps hung on, estimated                 2.235    2.376    0.141
After the tree stage's repair, estimated       2.238    2.380    0.142
Routed, the flow's extraction                  2.135    2.527    0.392
=============================================  =======  =======  =======

The tree was balanced until it was routed. By 400 um strips, the routed
arrivals less the estimated ones ran from -0.09 ns at the west end to
+0.12 ns at the east end. Along the latest path (to the sorter's noise sum)
the net that feeds the east half's branch carried 0.368 pF once routed
against 0.276 pF estimated, and the buffer behind it took 0.40 ns for
0.27 ns; along the earliest (lane 0's fetch address) every trunk stage was
a little faster than estimated, since its long wires lie on Metal4 and
Metal5, whose resistance is a quarter to a half of the estimate's. The
clock nets over 400 um carried 1.09 ohm/um against the estimate's 2.49, and
those under 50 um 5.2 ohm/um, mostly in vias. No single wire value fixes
both ends, so the tree is now evened out where the wires are known: the ECO
stage runs the layout tool's routed clock repair (``tools/hooks``) before its
timing repair, which may resize and add tree cells, and routes what changed
and extracts again, in four rounds. The flow's extraction then read 0.258 ns.

Run 26 is ``signoff run --only power,slack,electrical,clocks`` on that
layout (commit ``197b92a``), followed by ``make own-checks`` on its
parasitics and ``make check-views``. Everything passed::

    PASS  power        5 of 5 items passed, 950 s
    PASS  electrical   19 of 19 items passed, 1000 s
    PASS  slack        39 of 39 items passed, 1004 s
    PASS  clocks       22 of 22 items passed, 1478 s
    figures: power_mw=106.23 period_ns=7.692 setup_slack_ns=0.91819 hold_slack_ns=0.072993

=====================================  =============  =============
Figure                                 Run 24         Run 26
=====================================  =============  =============
Power, sustained workload              109.1 mW       106.2 mW
Setup slack, ``func``, slow corner     +1.055 ns      +0.918 ns
Hold slack, fast corner                +0.077 ns      +0.073 ns
Core clock skew, own check             0.392 ns       0.266 ns
Core clock, mean arrival (slow)        2.230 ns       2.493 ns
Memory clock lead, slow corner         1.06 to 1.26   1.19 to 1.35
Memory clock lead, fast corner         0.47 ns        0.47 ns
Hold cells                             1,006          1,006
Clock tree cells of ``clk``            n/r            6,833
=====================================  =============  =============

The own skew and lead figures are the own clock report's on the sign-off's
parasitics. The tree came out about 0.26 ns later on average, and the
memories' taps, which stay where the tree stage put them, lead their lanes
by that much more, inside the window of 0.8 to 1.4 ns. Power fell by
2.9 mW: the repair added no cell but made many smaller. Of the 7,231
buffers of the three clocks' trees and the memories' taps, 501 were
``sg13g2_buf_16``, 732 ``buf_8``, 2,953 ``buf_4`` and 3,045 ``buf_2`` before
it, and 116, 463, 880 and 5,772 after. The largest clock slew at a register
is 72 ps at the typical corner, against the sign-off's 150 ps. The
ECO found no setup or hold miss after the repair, so the hold cells are
those of the tree stage. ``signoff/pending`` is empty of rows, and the
pending file is removed.

Run 27: the whole sign-off from a clean clone
---------------------------------------------

Run 27 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``cf41dab`` (run 26's layout scripts, with the new views committed). It
rebuilt the block: the final DEF equals run 26's byte for byte, and the GDS
differs only in the dates of its library and cell headers. The make ran
beside the kit's extra DRC rules (below), on cores of its own. Its sign-off
run was killed by the kernel for want of memory after its power check, with
four DRC decks beside it in about 20 GB; the DRC run went on. The rest of
the make ran to its end, and every own check and failing input passed: the
four-state reset check, the cell audit's tests (15 of 15), the floorplan
check (47 of 47), the scan flush of 8 chains and 24,636 registers, the
equivalence of the final netlist (and its damaged copy, not equivalent), the
own layout checks and their failing inputs, the view check, the ten mutant
proofs and their damaged copies, the gate checks (and their failure on
release 1.0.1's RTL), the reset report and both saturation runs.

The sign-off then ran again alone in the same clone, as ``signoff run
signoff/acq.toml --record -j 10``, once only two DRC decks were left
(about 9 GB)::

    PASS  rtl          6 of 6 items passed, 2408 s
    PASS  routing      6 of 6 items passed, 2602 s
    PASS  ir           2 of 2 items passed, 2922 s
    PASS  gatesim      24 of 24 items passed, 2988 s
    PASS  drc          3 of 3 items passed, 2993 s
    PASS  lvs          11 of 11 items passed, 3048 s
    PASS  mutants      2 of 2 items passed, 3429 s
    SIGNOFF PASS acq: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed too, ``lock`` against the locked files included.
The mutation check caught 27 of 30 and 19 of 20 (90% and 95%), 86.7% and
85% by the locked bench alone, with the same survivors as run 24 (4, 11, 21
and 101). Coverage is 98.8% of lines and 98.9% of branches. Static IR drop
is 0.052% on VDD and 0.083% on VSS. The figures are in
``runs/signoff.csv``.

Run 28: the release bars
------------------------

Run 28 is ``signoff run signoff/acq.toml --release -j 10`` on run 27's
clone and build, after the record, with the kit's last extra DRC deck on
cores of its own beside it. It passed::

    PASS  routing      6 of 6 items passed, 2417 s
    PASS  drc          3 of 3 items passed, 2709 s
    PASS  rtl          6 of 6 items passed, 2723 s
    PASS  lvs          11 of 11 items passed, 2775 s
    PASS  gatesim      24 of 24 items passed, 2885 s
    PASS  mutants      2 of 2 items passed, 3186 s
    PASS  ir           2 of 2 items passed, 3229 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS acq: 31 passed; not applicable: frozen, levels, faults

At the release the mutation check counts the locked bench alone: 26 of 30
and 17 of 20 (86.7% and 85%, bars 85% and 70%). Every figure equals run
27's record. ``v1.1`` is set on the commit whose README shows these runs;
its RTL, constraints and layout scripts are those of commit ``cf41dab``.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``ba191d2`` with an empty HOME failed
after 2,282 s (38 minutes), on the two faults below, with these step times:

==============================================  ========  ======
Step                                            Part      Time
==============================================  ========  ======
synthesis                                       layout    33 s
placement                                       layout    86 s
tree, routing, final and GDS                    layout    590 s
floorplan check and early sign-off (beside)     layout    304 s
sign-off layout checks, 6 cores                 layout    1,084 s
equivalence, scan flush, hand-off, views        layout    217 s
function checks (lock to mutants)               function  1,094 s
mutant proofs                                   own       failed
==============================================  ========  ======

The mutant proofs' ``late`` task reached its 20-minute limit beside the
layout and the mutation check (it takes 4 to 10 minutes alone), and the own
clock check failed on the skew above. The routing check took 1,079 s of the
layout checks' 1,084 s, so it now runs in a sign-off run of its own beside
the others, the own layout checks run side by side, and the proofs and their
failing copies run side by side with 40 minutes a task. A simulation of
four threads for the sorter cases ran beside the first 15 minutes of this
run, so it was not alone.

Two more runs of ``.ci/run`` on clean clones followed. The first (commit
``210e778``) failed at once in the layout part: the floorplan check beside
the routing and the routing's own make both checked the synthesis stamp,
and one removed the other's temporary file. The synthesis and hand-off
stamps now write a file of their own for each make, as the layout stamps
already did. Its ``late`` proof ran past 34 minutes on a core of its own
before the run was stopped, so a task may now take 90 minutes. The second
(commit ``553201f``) passed, with an empty HOME and nothing else running,
in 2,345 s (39 minutes), with these step times:

==============================================  ========  ======
Step                                            Part      Time
==============================================  ========  ======
synthesis                                       layout    40 s
placement                                       layout    97 s
tree, routing, final and GDS, with the
floorplan check and early sign-off beside       layout    633 s
equivalence, scan flush, hand-off, views,
picture (beside the sign-off)                   layout    249 s
sign-off layout checks but routing, 5 cores     layout    1,033 s
routing check, its own sign-off run, 2 cores    layout    1,573 s
own layout checks, after the other checks       layout    296 s
function checks (lock to mutants)               function  1,156 s
mutant proofs and their damaged copies          own       1,968 s
gate checks and their failing input             own       311 s
whole run (``make ci``)                                   2,344 s
==============================================  ========  ======

The routing check took 26 minutes in its own run, beside the other
checks, and bounds the layout part (about 39 minutes). The mutant proofs
took 33 minutes. CI stays over its 30 minutes.

Kit's extra DRC rules
---------------------

``signoff run signoff/acq_extra_rules.toml --only drc -D
layout=LAYOUT`` started at 21:50 on a copy of run 26's DEF and GDS, which
equal run 27's rebuilt layout (the GDS but for its header dates), as the
first long job of its session. Only run 26's short sign-off ran beside it
for its first half hour, on cores of its own. From then on, runs 27 and 28
ran beside it on other cores, and the first of them ran the machine out of
memory (above); the DRC run was not the process killed. It runs four decks
at a time. By the deck's own log lines (time, and memory at its end):

=============================================  =======  ========  ===========
Deck                                           Markers  Time (s)  Memory (GB)
=============================================  =======  ========  ===========
Main rules, front end                          0        1,875     4.4
Main rules, back end                           0        1,765     3.7
Main rules, wells                              0        950       2.3
Extra: LU.a                                    0        1,748     1.8
Extra: LU.d                                    0        4,125     2.5
Extra: LU.d1                                   0        3,582     2.9
Extra: LU.c, LU.c1                             0        9,352     4.2
Extra: 90 rules of the fifth deck (M1 and up)  0        1,805     4.5
Extra: 181 rules (NW, pSD, CntB, Seal, Pad,    0        16,720    6.2
MIM, devices and others)
=============================================  =======  ========  ===========

Every deck ended with no marker, and the run passed::

    PASS  drc          3 of 3 items passed, 17568 s
    SIGNOFF PARTIAL acq (not signed off): 1 passed; not run: lock, design, ...

The last deck ran 4 h 39 min on one core (4 h 18 min on release 1.0's
layout with less beside it), within its 300 minutes; a one-minute ``ps``
sampler saw it at 7.7 GB at most. The density rules were not checked, as
the note says, and the SRAMs are the kit's black boxes.
