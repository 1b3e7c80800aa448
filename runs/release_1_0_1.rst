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

Run 21: whole sign-off with the record
--------------------------------------

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` in the project's
checkout, on the layout of commit ``41621f1``. It took 81 minutes. Every own
check and every failing input passed, and the two saturation runs beside it
passed. The sign-off failed one check::

    FAIL  rebuilt      0 of 3 items passed, 0 s
            fail views/acq.lef: differs from build/acq/handoff/acq.lef
            fail views/acq_fast.lib: 1 entries differ from build/acq/handoff/acq_fast.lib: (its groups)
            fail views/acq_slow.lib: 1 entries differ from build/acq/handoff/acq_slow.lib: (its groups)
    SIGNOFF FAIL acq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The committed views were still those of release 1.0. ``make views`` wrote
them again from the new layout, and they were committed. The other 29
checks passed, and the run wrote its figures to ``signoff.csv``.

The worst setup path is one path of the report stage, and the next class
is far from it (``flow/worst_paths.py`` on the run's timing tables)::

    0.116  east-end sorter or report   u_report.staged[13]/D     from u_report.index[0]/Q
    0.318  east-end sorter or report   u_sorter.list_value[3][2][8]/D
    0.889  lane and band logic         g_column[0].g_lane[2].u_lane.e4_magnitude[19]/D
    1.259  bank read                   g_column[1].g_lane[5].u_lane.word_read[0]/D

=========================================  =============  =============
Figure (sign-off)                          Run 19 (1.0)   Run 21 (1.0.1)
=========================================  =============  =============
Setup slack, ``func``, slow corner         +0.649 ns      +0.116 ns
Setup slack, ``shift``, slow corner        +1.905 ns      +2.761 ns
Hold slack, worst                          +0.086 ns      +0.074 ns
Clock skew, ``clk`` (own check)            0.206 ns       0.271 ns
Memory clock lead, slow (own check)        0.93-1.18 ns   1.02-1.24 ns
Hold cells (own check)                     0.040%         0.069%
Power, sustained workload                  184.0 mW       185.6 mW
Static IR drop, worst rail                 0.07%          0.096%
Synthesized cells                          98,917         98,800
Routed standard cells                      120,269        120,047
Global route overflow (flow)               581            101
Mutants caught, all and control            93%, 90%       93%, 90%
Coverage, lines and branches               98.7%, 98.9%   98.7%, 98.9%
=========================================  =============  =============

The setup margin fell by half a nanosecond on the single report path. It
still passes, and no ECO was tried for it.

Run 22: release bars
--------------------

Run 22 is ``signoff run signoff/acq.toml --release --out
build/signoff/release`` on the same build, after the views were committed.
It took 46 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 57 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS acq: 31 passed; not applicable: frozen, levels, faults

Nothing was open. Both runs ran beside the last deck of the extra DRC rules
below, which then used one core and about 7 GB.

The kit's extra DRC rules
-------------------------

``signoff/acq_extra_rules.toml`` now has a patience of 5, which gives each
deck 300 minutes. ``signoff run signoff/acq_extra_rules.toml --only drc
--out build/signoff/extra_rules_release`` ran on release 1.0's layout (the
layout of run 19) as the first job of the session, with only light work
beside it for its first two hours. All decks ended, with no marker::

    PASS  drc          3 of 3 items passed, 16225 s
    SIGNOFF PARTIAL acq (not signed off): 1 passed; not run: lock, design, ...

=============================================  =======  ========  ============
Deck                                           Markers  Time (s)  Memory (GB)
=============================================  =======  ========  ============
Main rules, front end                          0        1,319     5.0
Main rules, back end                           0        1,356     3.8
Main rules, wells                              0        797       2.3
Extra: LU.a                                    0        1,507     1.8
Extra: LU.d                                    0        3,448     2.6
Extra: LU.d1                                   0        3,101     3.2
Extra: LU.c, LU.c1                             0        7,657     4.4
Extra: 88 rules of the fifth deck              0        1,671     4.7
Extra: 194 rules (NW, pSD, CntB, Seal, Pad,    0        15,498    7.8
MIM, devices and others)
=============================================  =======  ========  ============

Times and memory are the deck's own log lines, memory the largest resident
size that a one-minute sampler saw (``ps``), or the deck's last line where
that was larger. The last deck lists 194 rule results in its log and ran
for 4 h 18 min on one core. The machine's memory in use peaked at 37 GB,
while run 21 shared it. Not checked: the extra rules ran on release 1.0's
layout, not on release 1.0.1's, which came later in the session and has the
same cells, macros, outline, grid and fill rules but every cell moved. A run
on the new layout would take about the same 4.5 hours.

CI time
-------

``.ci/run`` ran on a clean clone of commit ``1e03799`` with an empty HOME
and nothing else on the machine. It passed in 44 minutes, against 2,068 s
for the previous landing. The steps, from ``build/acq/reports/ci_times.txt``:

=========================================================  ========
Step                                                       Time (s)
=========================================================  ========
layout: synthesis                                          29
layout: flow to the GDS                                    527
layout: floorplan and scan check                           64
layout: early sign-off                                     206
layout: sign-off of the layout checks                      1,294
layout: equivalence of the final netlist                   49
layout: scan shift simulation                              9
layout: own checks                                         360
layout: hand-off views, view check, picture                103
function: sign-off of the function checks (7 cores)        772
own: cell audit, model, four-state check                   31
own: mutant proofs and their failing inputs                607
all                                                        2,641
=========================================================  ========

The layout part bounds the run at 2,641 s. The function part, which had
bounded it before, now ends after 13 minutes, because the short checks no
longer run ahead of it. Its seven cores then sit idle while the layout
part's sign-off run of the layout checks, mostly single-threaded timing
sessions, takes 22 minutes. Not done: moving those checks onto the idle
cores, or giving them more of them. That change was not timed, so CI stays
over its aim.
