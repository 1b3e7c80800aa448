Runs
====

Each row is one run of the flow or the sign-off that decided something. The
records beside this table give the paths, the diagnosis and the fix. Timing
is at the slow corner (1.08 V, 125 C) with the project's constraints, ideal
clocks before the clock tree. Area counts standard cells only.

==  ==========================  =====  ============  ========  ========  ========  ========  =====  ============
#   Run                         LANES  Stage         WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area
==  ==========================  =====  ============  ========  ========  ========  ========  =====  ============
1   first synthesis             10     synthesis     -0.61     n/a       n/a       n/a       n/a    1.627 mm2
2   synthesis at 12 lanes       12     synthesis     -0.81     -93.7     n/a       n/a       n/a    1.907 mm2
3   two-row floorplan           10     placement     +0.375    0         n/a       n/r       n/a    n/r
4   three-row, no anchors       12     placement     n/r       n/r       n/a       5         n/a    n/r
5   three-row, anchored         12     placement     +0.375    0         n/a       57        n/a    2.265 mm2
6   bench and mutants           12     RTL           n/a       n/a       n/a       n/a       n/a    n/a
7   mutants, better tests       12     RTL           n/a       n/a       n/a       n/a       n/a    n/a
8   hand-drawn clock trunk      12     clock tree    +0.846    0         +0.050    n/a       n/a    2.541 mm2
9   clock tree from the pin     12     clock tree    +0.729    0         +0.050    n/a       n/a    2.454 mm2
10  first layout to GDS         12     routed, ECO   +0.006    0         +0.064    n/r       0      n/r
11  platform wire values        12     routed, GDS   +0.694    0         +0.038    693       0      2.511 mm2
12  whole sign-off of run 11    12     sign-off      n/r       n/r       n/r       n/a       n/r    2.511 mm2
13  port buffers, sign-off      12     sign-off      +0.480    0         +0.018    407       0      2.509 mm2
14  reset tree, repaired        12     placement     -2.756    -8862.9   n/a       n/a       n/a    n/r
15  reset tree, no repair       12     routed, GDS   +0.696    0         +0.031    n/r       0      n/r
16  memory lead 0.9 ns          12     routed, GDS   +0.555    0         +0.036    n/r       0      n/r
17  memory lead 1.1 ns          12     routed, GDS   +0.706    0         +0.076    n/r       0      n/r
18  memory tap, extraction      12     routed, GDS   +0.571    0         +0.085    581       0      2.475 mm2
19  whole sign-off, new limits  12     sign-off      +0.649    0         +0.086    581       0      2.475 mm2
20  release bars                12     sign-off      +0.649    0         +0.086    581       0      2.475 mm2
21  ring node fix, taps timed   12     sign-off      +0.116    0         +0.074    101       0      2.478 mm2
22  release bars, 1.0.1         12     sign-off      +0.116    0         +0.074    101       0      2.478 mm2
23  clock gating, power checks  12     sign-off      +1.055    0         +0.077    320       0      2.478 mm2
24  release 1.1 record          12     sign-off      +1.055    0         +0.077    320       0      2.478 mm2
25  rtl check, retimed sorter   12     sign-off      n/a       n/a       n/a       n/a       n/a    2.478 mm2
26  routed clock trees evened   12     sign-off      +0.918    0         +0.073    320       0      2.449 mm2
27  release 1.1 record          12     sign-off      +0.918    0         +0.073    320       0      2.449 mm2
28  release bars, 1.1           12     sign-off      +0.918    0         +0.073    320       0      2.449 mm2
29  1.2 netlist update trials   12     routed, ECO   -2.658    n/r       +0.074    n/r       0      n/r
30  1.2 ECO stages              12     routed, ECO   +0.729    0         +0.074    n/r       0      2.455 mm2
31  1.2 ECO, whole sign-off     12     sign-off      +0.796    0         +0.073    n/r       0      2.455 mm2
32  release 1.2 record          12     sign-off      +0.796    0         +0.073    n/r       0      2.455 mm2
33  release bars, 1.2           12     sign-off      +0.796    0         +0.073    n/r       0      2.455 mm2
34  1.3 ECO stages              12     routed, ECO   +0.729    0         +0.074    n/r       0      2.455 mm2
35  1.3 sign-off, spoiled       12     sign-off      +0.796    0         +0.073    n/r       0      2.455 mm2
36  release 1.3 record          12     sign-off      +0.796    0         +0.073    n/r       0      2.455 mm2
37  release bars, 1.3           12     sign-off      +0.796    0         +0.073    n/r       0      2.455 mm2
==  ==========================  =====  ============  ========  ========  ========  ========  =====  ============

From run 8 on, clocks are propagated through the built tree, hold is the
worst over the slow and fast corners, and the figures after routing come
from the flow's own extraction with the platform's rules; run 10's is after
its ECO, which started from -1.452 ns. Overflow from run 11 on is the final
global route's count of tracks over the adjusted capacity (all with free
tracks), and DRC is the detailed router's violation count. Rows 12 and 13
are whole runs of the sign-off command: run 12 was stopped in its DRC and
wrote no figures (all its timing checks passed), and run 13's figures are the
sign-off's own, worst over both modes and all corners, with its DRC count
from the kit's deck.

Run 14's slack is the placement's, where the worst path was a recovery check
of the reset tree. Runs 15 to 17 read the flow's extraction with the
platform's via resistance, a tenth of the technology LEF's; from run 18 on
the flow extracts as the sign-off does (via resistance from the LEF,
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one). Run
17 also had a ``--only timing`` run of the sign-off (+0.544 ns setup,
+0.077 ns hold). Runs 19 and 20 sign off run 18's layout and carry its
overflow and cell area. Run 21 is the whole ``make signoff`` of the layout
with the ring node fix and the timed memory taps, with the overflow and
cell area of that layout's flow, and run 22 signs off the same layout.
Run 23 is the first layout with the clock gating of release 1.1, with the
sign-off's power, slack, electrical and clock checks alone (109.1 mW). Run
24 is the whole ``make signoff SIGNOFF_FLAGS=--record`` of release 1.1 on a
clean clone, which rebuilt the same layout, and run 25 its ``rtl`` check
alone with the sorter's registers listed as retimed. Run 26 is the layout
whose routed clock trees the ECO stage evens out, with the sign-off's power,
slack, electrical and clock checks alone (106.2 mW); its overflow is the
global route stage's, as before, and the repair's own incremental routes
left 332 to 334 tracks over, all with free tracks. Run 27 is the whole
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, which rebuilt run
26's layout; its sign-off ran a second time alone on the same build after
the first was killed for want of memory. Run 28 signs off the same build
with the release bars.

Synthesis slack (runs 1 and 2) is the synthesis tool's own report with
ideal clocks and wires by fan-out, before any repair and with a 10% late
cell derate. Overflow in runs 4 and 5 is the number of tracks over the adjusted
capacity in a trial global route of the placed design (not a flow stage
yet); every such edge still had free tracks before adjustment. The cell
area of run 5 is the synthesized area plus what the scan swap adds, before
placement repair. "n/a" marks a figure the stage does not have and
"n/r" one that was not recorded.

Records:

- ``first_synthesis.rst``: runs 1 and 2, cell count by unit and the choice
  of ``LANES``.
- ``placement.rst``: runs 3 to 5, the three-row floorplan and the anchors.
- ``bench_mutants.rst``: runs 6 and 7, the testbench and the mutation check.
- ``clock_tree.rst``: runs 8 and 9, the hand-drawn trunk against the tree
  from the pin, and the memory offsets.
- ``first_layout.rst``: runs 10 and 11, the first layouts to GDS and the wire
  estimates.
- ``signoff_first.rst``: runs 12 and 13, the first whole sign-off runs, the
  last RTL change and the project's own checks.
- ``reset_tree.rst``: runs 14 to 18, the planned reset trees and the memory
  clock lead.
- ``signoff_closure.rst``: run 19 and later, the whole sign-off with the
  closure limits, the worst paths by class, the reset trees on the sign-off's
  parasitics, the kit's extra DRC rules and the release.
- ``release_1_0_1.rst``: runs 21 and 22, the ring node fix, the timed memory
  clock taps, the kit's extra DRC rules run to the end, and the CI time.
- ``power_breakdown.rst``: release 1.0's power by unit, lane register group,
  bank and class.
- ``power_recovery.rst``: run 23, the clock gating of release 1.1, with the
  power of release 1.0.1's layout and the gated one, grouped the same way.
- ``release_1_1.rst``: runs 23 to 25, the gating plan's review, the layout
  against release 1.0.1's, the whole sign-off and the CI time.
- ``eco_release_1_2.rst``: runs 29 to 31, release 1.2's noise sum as an
  ECO on release 1.1's layout, the estimate against what the stages did,
  the routing attempts and the whole sign-off of the ECO.
- ``eco_release_1_3.rst``: runs 34 to 37, release 1.3's block discards and
  result commit as an ECO on release 1.2's layout, the routing hook's
  repair pass, a sign-off spoiled by changes under it, the record, the
  release bars and the CI time.
- ``signoff.csv``: the main figures of each configuration, written by the
  sign-off command (``--record``), which later runs are held to. Release
  1.3's (``acq-eco-1-3``) are run 36's.
