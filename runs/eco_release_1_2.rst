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

Both misses stand in ``signoff/pending``. The record needs the record run of
``make signoff``, which is still to come. Two earlier attempts of this run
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
