Release 1.2: the ECO on release 1.1's layout
=============================================

Runs 29 to 31 made release 1.2 (*Release 1.2: noise sum without the
peaks*) as an ECO on release 1.1's final layout. Release 1.1's RTL,
constraints and layout scripts are untouched, and ``make`` still rebuilds
its final DEF byte for byte: the build that the ECO read (``build/acq``)
holds the DEF of run 27, compared with ``cmp``.

Run 29: trials of the netlist change
------------------------------------

The first form of the patch put the 8-to-1 peak select and a choice of
terms in front of the noise accumulator's adders. The layout tool's netlist
update on the scan view of that netlist counted 242 new gates and 5 new
registers, and before any repair the routed design missed setup by 2.66 ns::

    55  0.397  2.492  1.998   4.627 ^ u_sorter.removing$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     6  0.084  0.974  1.586   6.213 v eco29113/Y (sg13g2_inv_1)
    ...
                                   12.326   data arrival time
                                   -2.658   slack (VIOLATED)

The step line drove 55 loads, and behind the select lay the released 20-bit
carry chain, which synthesis had built for a register at its input (4.6 ns
of the path). The patch now loads each inverted peak into ``round_sum``, so
the select ends at a register and both adders start at registers again. The
same trial on that form missed by 0.61 ns before repair, on the noise gate's
enable and on ``round_sum``.

The plain synthesized netlist cannot be given to the update: it has plain
flops, so the update remade all 24,636 registers (29,170 cells out, 24,947
in). ``flow/eco_netlist.py`` therefore gives the synthesized netlist the
released scan kinds and chains, and then only the changed logic differs.
The tool's one-step ECO command, which also places, repairs and routes,
added 953 tie cells beside the SRAMs' tied pins in its repair, so the
stages use the netlist update and plain placement, repair and routing after
it (``tools/README.rst``).

Run 30: the ECO stages
----------------------

``make eco-final`` runs the update stage and the repair stage on release
1.1's final database, then the release's own final stage and GDS merge.
The update removed the fill, locked every cell, changed the netlist,
legalized the 295 new cells into free sites and routed the nets that gained
or lost a pin (579). The netlist update had joined the six new flops' resets
and scan enables to the roots of their trees, and the first repair then laid
a chain of six buffers from the core reset's root to the east end. Giving
all six the leaf nets of the released flop ahead of them in their chain
(``u_sorter.noise_carry``) then put 14 loads on one reset leaf, over the
fanout limit of 8, which the sign-off's electrical check found (run 31's
first attempt). The stage now gives each new flop the nearest leaf of the
same reset and scan enable trees that still has room under the limit.

Before repair the worst paths were these (flow extraction, slow corner)::

    u_sorter.u_noise_gate.u_cell/GATE     8.70    9.34   -0.64 (VIOLATED)
    u_sorter.round_sum[23]$_DFF_PP0_/D    9.63   10.11   -0.48 (VIOLATED)
    u_sorter.round_sum[10]$_DFF_PP0_/D    9.69   10.13   -0.44 (VIOLATED)

The gate enable's new term came through a small NOR3 that drove 0.14 pF,
and ``round_sum`` took the select of the peaks. The released peak list's
own compare paths (``top_value`` to ``top_value``) fell from above +0.93 to
+0.50 ns, because every ``top_value`` output now also drives the select.
The repair stage held every released cell and net and repaired only the new
ones: 160 buffers and 144 inverters, most of them splitting the select's
loads off the ``top_value`` outputs. Its setup margin was 0.78 ns at first.
The sign-off then read the new paths about 60 ps above the flow (+0.838 ns
against +0.775), and the margin went to 0.75 ns, which took the cells added
from 612 to 599 with the reset leaves above. After the repair the worst
paths were::

    u_sorter.noise[19]$_DFF_PP0_/D        9.72    9.00    0.73 (MET)
    u_sorter.noise_carry$_DFF_PP0_/D      9.71    8.93    0.78 (MET)
    u_sorter.noise[18]$_DFF_PP0_/D        9.70    8.91    0.79 (MET)

The carry in of the subtraction now comes from ``round_negative`` and runs
the released lower carry chain to bit 19.

===========================================  ========  ===========  ==========
Figure                                       Plan      ECO          Target
===========================================  ========  ===========  ==========
Cells added                                  300       599          600
  of them from the netlist update                      295
  of them from the repair                              304
Cells removed                                few       24
Cells resized or moved                       0         0 and 0      0 moved
New flops                                    6         6
Nets with other pins after the update                  579
Nets routed again by the repair                        494
Nets rerouted, all                           600       1,462        1,200
Setup, ``func``, slow (flow)                           +0.729 ns
Hold, fast (flow)                                      +0.074 ns
===========================================  ========  ===========  ==========

The rerouted nets are the 577 new nets, the 302 released nets that gained
or lost a pin, and about 580 released nets that the router moved aside.
Three ways were tried of keeping the router off the other nets, on the
stages as they stood before the reset leaves and the margin above were
settled, counting the nets whose wires differ from release 1.1's DEF:

=============================================================  ===========
Routing of the changed nets                                    Nets
=============================================================  ===========
Router to the end of its rounds (64)                           1,531
The same, with every other net under dont-touch while routing  1,531
No rounds of search and repair, then the tool's finish step    1,422
=============================================================  ===========

Dont-touch holds only the antenna cure off a net, and the router still
moved the same wires. Without its rounds the router leaves about 560
violations after its first pass, and the finish step mends each where it
lies, which moved fewer neighbours. That routing is the stage's now
(``tools/hooks/eco_route.tcl``). The new cells sit in the crowded east end
among the sorter's own logic (65% utilization there), and each of them
needs pin access and tracks, so some neighbours move. The one way left is to
hold every other net as special wiring in a scratch session and splice the
new routes back, which was not tried. The target stays open in
``signoff/pending`` with the best figure.

.. image:: eco_cells.png
   :alt: the ECO's cells highlighted at the east end of the layout

The picture shows the ECO's 599 cells in green (``make eco-picture``), in
the part of the east end that they cover, 470 um wide and the core's
height. They lie in two groups, one in the north half and one across the
middle band, next to the sorter registers that they join.

Run 31: the whole sign-off of the ECO
-------------------------------------

``signoff run signoff/acq_eco.toml -j 9`` on the ECO's final layout
(``build/signoff/acq-eco``) took 60 minutes and ended::

    PASS  frozen       6 of 6 items passed, 1222 s
    PASS  slack        39 of 39 items passed, 821 s
    PASS  power        5 of 5 items passed, 1890 s
    PASS  routing      6 of 6 items passed, 2545 s
    PASS  drc          3 of 3 items passed, 3452 s
    PASS  mutants      2 of 2 items passed, 3591 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 1461 (at most 1200)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for acq-eco: run once with --record, and commit it
    SIGNOFF FAIL acq-eco (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults

Both misses stood in ``signoff/pending``. The record needed the record run
of ``make signoff``, which run 32 made (below), and its row went. Two earlier attempts of this run
found faults that the stages now mend: three nets over the antenna ratio
(231, 207 and 201 against 200) after the router's first pass, and one reset
leaf with 14 loads. The figures, beside run 27's for release 1.1:

===========================================  ==============  ==============
Figure                                       Release 1.1     Release 1.2
===========================================  ==============  ==============
Setup, ``func``, slow corner                 +0.918 ns       +0.796 ns
Setup and recovery, ``shift``, slow corner   +3.095 ns       +2.571 ns
Hold, fast corner                            +0.073 ns       +0.073 ns
Recovery, ``func``, slow corner              +2.747 ns       +2.261 ns
Power, sustained workload                    106.23 mW       106.14 mW
Static IR drop                               0.083%          0.083%
Core clock skew                              0.266 ns        0.266 ns
Cells, routed                                117,851         118,426
Cell area                                    2.449 mm2       2.455 mm2
Report latency                               1,226 cycles    1,236 cycles
Mutants, all and control                     90%, 95%        90%, 95%
===========================================  ==============  ==============

The worst setup path of the ECO runs from ``u_sorter.noise[0]`` through the
released lower carry chain to ``noise[19]``, which now also takes the carry
in of the subtraction (+0.796 ns, where the flow read +0.729). The worst
recovery paths end at the new flops' resets, whose leaves are further from
the reset's root than the noise group's own. Power is unchanged within the
run's noise, as the removal runs ten cycles a search. The mutation check
drew the same mutants as in release 1.1 and left the same survivors, and
the bench runs took 182 s together.

The project's own checks on the same layout all passed: ``make eco-equiv``
(equivalent to the patched RTL, 105 s), ``make eco-scan-flush`` (8 chains,
24,642 flops, chain 5 now 3,800 long), ``make eco-own-checks`` (14 checks,
hold cells 0.325%, memory lead 1.192 to 1.350 ns slow and 0.470 ns fast),
``make eco-check-views`` (24 items), ``make eco-xcheck``, ``make
eco-gate-checks`` and ``make eco-bench-ends`` with its failing copy.

CI
--

CI now builds the patched copy, runs the function checks on it, runs
release 1.1's flow and then the ECO, and signs off the layout checks on the
ECO's layout (the README lists which step fails on each fault that the
requirements name). The first timed run on a clean clone with an empty HOME
was stopped after 46 minutes: the layout part had passed in 42 minutes and
the function part in 19, but the two new whole-lane proofs (``valid`` and
``restart``), which took about 5 minutes alone, were still open after 40
beside the rest, and so were their damaged copies, whose second engine goes
on after the first has failed. CI now runs the other ten proofs, and ``make
signoff`` runs all twelve. The step times of that run (seconds)::

    layout synth: 30
    layout place: 73
    layout route beside the placed checks: 676
    layout eco through its routing: 266
    layout signoff routing: 1240
    layout signoff sdc,constrained,exceptions,macros,grid,placement,slack,frozen: 1199
    layout final checks: 1488
    function signoff lock,design,bench,mutants,coverage: 1137

The sign-off's routing check bounds the layout part. Its log in run 31
shows where the time goes: the export of every shape took a minute, the
check's own comparison of the shapes with the nets 12 minutes on one core
(``shapes.tsv`` to ``nets.def``), and then six tiles of the router's DRC
check (three strips at two grid sizes) ran one after another, 2.6 to 6.6
minutes each, 26 minutes in all. Its ``-j`` does not run the tiles side by
side, and at ``-j 3`` in CI the check took 21 minutes, against 26 at ``-j 2``
in release 1.1's CI. The constraint checks
(``sdc``, ``constrained``, ``exceptions``) take about as long beside it.

The run after that change passed on a clean clone with an empty HOME in 40
minutes 36 seconds (``all: 2435 s``): the layout part 2,384 s (release 1.1's
flow 798 s to the GDS, the ECO 241 s, the final checks 1,350 s, in which the
routing check took 1,108 s and the other layout checks 1,093 s), the function
part 1,116 s, and the own part, with the ten proofs in 977 s, well inside
them. CI stays over its 30 minutes, bounded by the routing check after the
flow and the ECO.

Kit's extra DRC rules on the ECO's layout
-----------------------------------------

``signoff run signoff/acq_extra_rules.toml --only drc -D layout=LAYOUT``
started at 08:52 on a copy of the ECO's final DEF and GDS as run 31 read
them, as the first job of its session. Run 32's clean build below rebuilt
that layout: its final DEF equals the copy byte for byte, and its GDS
differs only in the dates of the library and cell headers (every other
record of the 17,286,817 compared equal). The decks ran four at a time.
For their first 20 minutes only run 32's build ran beside them; from then
on run 32's make ran beside them on other cores, and its two sign-offs were
killed for want of memory (below), while the DRC run went on. By each
deck's own log lines (time, and memory at its end):

=============================================  =======  ========  ===========
Deck                                           Markers  Time (s)  Memory (GB)
=============================================  =======  ========  ===========
Main rules, front end                          0        1,209     4.4
Main rules, back end                           0        1,261     3.8
Main rules, wells                              0        841       2.3
Extra: LU.a                                    0        1,388     1.8
Extra: LU.d                                    0        3,736     2.3
Extra: LU.d1                                   0        3,614     2.9
Extra: LU.c, LU.c1                             0        8,580     4.2
Extra: 90 rules of the fifth deck (M1 and up)  0        1,643     4.6
Extra: 181 rules (NW, pSD, CntB, Seal, Pad,    0        16,963    6.3    
MIM, devices and others)
=============================================  =======  ========  ===========

Every deck ended with no marker, and the run passed::

    PASS  drc          3 of 3 items passed, 17760 s
    SIGNOFF PARTIAL acq (not signed off): 1 passed; not run: lock, design, ...

The last deck ran 4 h 43 min on one core, within the configuration's 300
minutes. A one-minute sampler of the machine's used memory read at most 46.2
GB, beside run 32's make; the decks took about 21 GB of it while four ran.
The density rules were not checked, as the run's note says, and the SRAMs
are the kit's black boxes.

Run 32: the record of release 1.2
---------------------------------

Run 32 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean clone
of commit ``d2674df`` (run 31's stages, with the record's pending row
taken out), made in two steps: ``make gds handoff eco-handoff`` first,
which rebuilt both layouts and their views in 992 s, and then ``make
signoff`` in the same clone. The rebuilt release 1.1 final DEF equals run
27's byte for byte, and the ECO's equals run 31's. The hand-off views equal
the committed ones (the LEF and both Liberty files), so ``views/`` stays as
it is.

Beside the extra DRC rules' four decks (about 21 GB), both sign-offs of
the make were killed by the kernel for want of memory, the base one after
its ``slack`` check and the ECO's after ``crossings``, as in release 1.1's
run 27. The rest of the make ran to its end, and every own check and
failing input passed but one: ``make mutant-proofs-test``, in which the
damaged copy of task ``late`` stopped before its proof with a crash of the
proof tool's status database (``sqlite3.OperationalError: disk I/O
error``), so that the test reported that copy as not failing and failed, as
it must for a proof that did not run. Run again alone in the same clone, it
passed in 392 s: every task failed on its damaged copy. Everything else
passed in the make: the four-state reset checks and their failing inputs,
the cell audit's tests, the floorplan check, the scan flush of both
layouts (8 chains, 24,636 and 24,642 registers) and their failing inputs,
the equivalence of both final netlists (release 1.1's with its RTL, the
ECO's with the patched RTL) and their damaged copies, the own layout checks
and the view checks on both layouts, the twelve mutant proofs, the gate
checks of both, the reset report, the ABORT sweep across a ring reset with
its failing copies, and both saturation runs.

The two sign-offs then ran again alone in the same clone, one after the
other, as ``signoff run signoff/acq_eco.toml --record -j 8`` and
``signoff run signoff/acq.toml --record -j 8``, beside only the last deck
of the extra rules. The ECO's ended::

    PASS  frozen       6 of 6 items passed, 1142 s
    PASS  routing      6 of 6 items passed, 3166 s
    PASS  lvs          11 of 11 items passed, 3535 s
    PASS  gatesim      24 of 24 items passed, 3913 s
    PASS  power        5 of 5 items passed, 3991 s
    PASS  drc          3 of 3 items passed, 4215 s
    PASS  mutants      2 of 2 items passed, 4658 s
    PASS  ir           2 of 2 items passed, 5064 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 1461 (at most 1200) [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN acq-eco (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Its figures equal run 31's: setup +0.796 ns, hold +0.073 ns, 106.14 mW,
94,708 cells synthesized, latency 1,236 cycles. ``make eco-own-checks``,
run again on its parasitics, gave the same 14 passes (skew 0.266 ns,
memory lead 1.192 to 1.350 ns slow and 0.470 ns fast, hold cells 0.325%).
The base configuration ended:

    PASS  power        5 of 5 items passed, 2015 s
    PASS  routing      6 of 6 items passed, 2451 s
    PASS  gatesim      24 of 24 items passed, 3289 s
    PASS  lvs          11 of 11 items passed, 3404 s
    PASS  drc          3 of 3 items passed, 3426 s
    PASS  ir           2 of 2 items passed, 3565 s
    PASS  mutants      2 of 2 items passed, 3898 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 30 passed; not applicable: frozen, levels, faults, record

Its figures equal run 27's to the last digit that ``runs/signoff.csv``
keeps (setup +0.918 ns, hold +0.073 ns, 106.23 mW), so the base rows of the
file are unchanged, and the ECO's seventeen rows are new. Coverage is 98.8%
of lines and 98.9% of branches in both, and the mutation check caught
86.7% and 85% of the draw's 30 and 20 by the locked bench alone in both,
with the same survivors as run 31 (4, 11, 21 and 101). The ECO's sign-off took 85 minutes beside the last
deck, the base one 65 minutes after it.

Run 33: the release bars
------------------------

Run 33 is ``signoff run signoff/acq_eco.toml --release -j 14 --out
build/signoff/acq-eco-release`` on run 32's clone and build, alone on the
machine. Its last check ended at 2,434 s, and it ended::

    PASS  frozen       6 of 6 items passed, 888 s
    PASS  gatesim      24 of 24 items passed, 1412 s
    PASS  power        5 of 5 items passed, 1496 s
    PASS  routing      6 of 6 items passed, 1688 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  ir           2 of 2 items passed, 2111 s
    PASS  lvs          11 of 11 items passed, 2342 s
    PASS  drc          3 of 3 items passed, 2434 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 1461 (at most 1200) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL acq-eco (not signed off): 31 passed; failed: goals; not applicable: levels, faults

With the rerouted nets open, the release bars cannot pass on the ECO's
configuration, since they fail any open item; every other check passed
under them, and the record check found all 19 figures of run 32 within
its 2%. Its note that the kit's extra rules were not run, as a release of
over 10,000 cells leaves them out, is answered by the run of those rules
above. Release 1.2 is cut with that target open and tagged ``v1.2``.
