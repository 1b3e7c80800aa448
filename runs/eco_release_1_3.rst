Release 1.3: the ECO on release 1.2's layout
============================================

Runs 34 to 37 made release 1.3 (*Release 1.3: block discards and the
result commit*) as an ECO on release 1.2's final layout. Release 1.1's RTL,
constraints and layout scripts and release 1.2's patches are untouched, and
``make`` rebuilds release 1.2's final DEF, netlist and database byte for
byte (``md5sum`` before and after the routing hook changed, below).

The faults
----------

Both faults were found on release 1.2's RTL and are each shown by a bench
run of its own that fails there (``make eco-1-3-bench-held-test`` and
``make eco-1-3-bench-copy-test``):

=============================  ===========================================  ===========================================
Run on release 1.2's RTL       What the bench saw                           Release 1.3
=============================  ===========================================  ===========================================
held blocks, case A (16        every report and ``RES_FIRST`` one block     every first block as counted, header 1,236
steps, 12 and 6 lanes)         late, header 2,634 cycles after the last     cycles after the last sample (1,184 at 6
                               sample                                       lanes)
held blocks, case B (56        50 first blocks one late, 3 stale first      all 56 as counted
steps)                         blocks, 3 ``OVERRUN`` ends with no report
result copy, 4 x 481 reset     ``DONE`` with zeroed or mixed results,       ``CORE_RESET`` with zeros up to 5.66 ring
times, each result bit's own   ``OVERRUN`` read as ``ABORTED``, ``TORN``    cycles after the core's level falls, the
clear time                     as ``SMP_RESET``, all within 8.9 to 1.5 ns   search's own outcome after that, no miss
                               before the copy edge
=============================  ===========================================  ===========================================

Run 34: the ECO stages
----------------------

``make eco-1-3-final`` runs release 1.2's update and repair scripts on
release 1.2's final database into ``build/eco_1_3``. Synthesis of the
patched copy gives 94,749 cells against release 1.2's 94,708, and the
layout tool's netlist update on its scan view found only the sequencer's
and the ring node's changes::

    Netlist update: 53 nets with other pins
    New flop u_ring_node.end_count\[2\]$_DFFE_PP0P_: RESET_B on reset_u_ring_reset_0_134 (4 sinks)
    New flop u_ring_node.end_count\[2\]$_DFFE_PP0P_: SCE on net11025 (8 sinks)
    Cells added 25, removed 7, moved 0, resized 0
    Nets routed again: 53

The first pass of the routing hook (the router without repair rounds, then
``finish_route``) left one short on Metal5 between two of the changed nets,
``_004861_`` and ``_004865_``, at (3854.8, 193.5) um, and the stage stopped
on it. The hook now takes up the wires of the nets named in each violation
that ``finish_route`` leaves and lays them again with four rounds of the
router's repair, which cleared it in one pass. Release 1.2's ECO leaves no
violation there, so it takes the same path as before, and its final DEF,
netlist and database came out byte for byte as before the change. The
repair pass moved 13 nets that the netlist update had not touched, among
them two leaf nets of the ring clock's tree and four of lane 10's bank data
nets beside the short.

After the update the flow read setup +0.729 ns and hold +0.074 ns, release
1.2's figures, with the same worst path (``u_sorter.noise[19]``), so the
repair stage changed nothing. The new cells lie between (3484, 185) and
(4675, 302) um, in the south-east band of control logic
(``runs/eco_1_3_cells.png``).

Run 35: a whole sign-off, spoiled
---------------------------------

``signoff run signoff/acq_eco_1_3.toml -j 8`` on run 34's layout ended
SIGNOFF FAIL with 30 checks passed. Two things had changed the build under
it while it ran, and both failures came from them:

- ``make clock-arrivals ACQ_BUILD=build/eco_1_3`` and the same for
  ``build/eco``, run to read the clock arrivals, have no rule for the ECO's
  routed database in those folders, so make ran release 1.1's whole flow
  there from the synthesized netlist and wrote over both final layouts. The
  rule now runs through the ECO's own make, which holds its routed database
  as it is (``make eco-1-3-clock-arrivals``), and both folders were built
  again from scratch (release 1.2's DEF byte for byte).
- A bench run during the sign-off rebuilt the patched copy, whose cases hold
  release 1.1's expected values until the patched model writes them again.
  The gate-level run of case ``strong`` (seed 3) read them in that time and
  expected the noise sum with the eight peaks (``0x6136e000``) where the
  netlist sent it without them (``0x61166400``, 8 x 266,112 less). The same
  case passes on the RTL with seeds 1 and 3.

The ``record`` check failed because ``runs/signoff.csv`` had no row for the
new configuration yet. Every other check passed, on the layout that the
sign-off had read at its start (its ``goals`` on run 34's figures: 25 cells
added, no released cell moved). The run is not counted.

Run 36: the record
---------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean clone of
commit ``260fa69`` in 4,783 s. It rebuilt release 1.1's layout, release
1.2's ECO (final DEF ``e71be713...`` by ``md5sum``, as before) and release
1.3's (final DEF equal to run 34's), and the sign-off took 2,110 s at ``-j
8``::

    PASS  bench        17 of 17 items passed, 90 s
    PASS  frozen       6 of 6 items passed, 653 s
    PASS  routing      6 of 6 items passed, 1336 s
    PASS  lvs          11 of 11 items passed, 1682 s
    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  mutants      2 of 2 items passed, 2110 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq-eco-1-3: 30 passed; not applicable: lock, levels, faults, record

The lock check does not apply in a clone, which has no lock beside it, and
``signoff run --only lock`` passes in the working tree. The figures against
release 1.2's record (run 32):

========================================  ================  ================
Figure                                    Release 1.2       Release 1.3
========================================  ================  ================
Synthesized cells                         94,708            94,749
Cells placed, routed                      118,426           118,444
Cells added, removed, moved (ECO)         599, 24, 0        25, 7, 0
Nets rerouted (ECO)                       1,461             65
Setup, ``func``, slow corner              +0.796 ns         +0.796 ns
Setup, ``shift``, slow corner             +2.571 ns         +2.571 ns
Hold                                      +0.073 ns         +0.073 ns
Core clock skew                           0.266 ns          0.266 ns
Power, sustained workload                 106.1 mW          106.1 mW
Static IR drop                            0.083%            0.083%
Report latency                            1,236 cycles      1,236 cycles
Wire length                               9.336 m           9.341 m
========================================  ================  ================

Every own check in the same make passed but ``make own-checks-test``. It
builds its failing inputs from release 1.1's hand-off views, which ``make
signoff`` had stopped building when it left release 1.1's sign-off, so its
view checks found no input::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/acq/handoff/acq.lef'
    FAILED  views-slid-pin: CHECK views_lef_pins FAIL unread 0 (exit 1, expected FAIL, measured)

With ``make handoff`` run in the same clone and commit, ``make
own-checks-test`` passed 39 of 39, and ``make signoff`` builds those views
again since commit ``ec65438``. The other checks of the make, each with its
failing input where it has one, passed: the cell audit's tests, the
floorplan check, the mutant proofs (all twelve tasks, and all twelve
failing on their damaged copies), the clock gate checks and their failure
on release 1.0.1, the reset report, and on release 1.3 the four-state check,
the clock gate checks, the removal ends, the ABORT sweep, the held blocks
and result copy runs with their failures on release 1.2's RTL, the scan
flush (8 chains, 24,643 registers), the equivalence of the final netlist with
the patched RTL (and its failure on a copy with one gate changed), the own
layout checks (hold cells 0.325%, memory clock lead 1.192 to 1.350 ns slow
and 0.470 ns fast, skew 0.266 ns, no off-list cell in the netlist or the
GDS) and the views (24 of 24), and the two saturation runs beside the
sign-off.

In every run of the update stage the router warned that at three block
pins, among them lane 10's ``A_DIN[52]`` beside the short, no wire ends half
the layer's width inside the pin (``DRT-9999``). ``bank_din[52]`` is one of
the 13 nets that the routing passes moved. The sign-off's routing check and
its LVS on the merged GDS passed, so the pins are joined.

Not run: the kit's extra DRC rules on release 1.3's layout, which take about
five hours and do not fit beside a whole sign-off in this machine's memory
(README, open items).


Run 37: the release bars
------------------------

``signoff run signoff/acq_eco_1_3.toml --release -j 14`` on run 36's clone
and build took 1,767 s::

    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS acq-eco-1-3: 31 passed; not applicable: lock, levels, faults

At a release the mutation check counts the locked bench alone, 86.7% of 30
and 85% of 20 (limits 85% and 70%). Its survivors were 2, 4, 11 and 21 of
the first draw and 96, 101 and 104 of the control draw, against 4, 11, 21
and 101 proved equivalent by ``make mutant-proofs``; 2, 96 and 104 are the
sorter's, which the sorter cases catch as an extra bench outside the
release count.

CI
--

``.ci/run`` ran on a clean clone of commit ``ec65438`` with an empty HOME
and nothing else on the machine, and passed in 1,414 s (``make ci``'s step
times)::

    layout final gds: 348 s
    layout release 1.2 eco to its final layout: 158 s
    layout release 1.3 eco through its routing: 90 s
    function signoff lock,design,bench,mutants,coverage: 672 s
    own mutant-proofs and their test: 673 s
    own eco-1-3-bench-held and its test: 193 s
    layout signoff routing: 572 s
    layout signoff sdc,constrained,exceptions,macros,grid,placement,slack,frozen: 583 s
    layout final checks: 717 s
    all: 1410 s

Release 1.2's CI had taken 2,435 s on the machine of that release, with the
routing check alone at 18.5 minutes. The machine is not the same, so the
two times say little about each other.
