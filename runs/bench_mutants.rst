Testbench and mutation check
============================

``signoff run signoff/acq.toml --only lock,design,bench,mutants`` on the RTL
at 12 lanes. The bench's eleven runs took 45 s to build and run in
Verilator. The first run failed one item: ``reset_sweep`` put a core reset
a few ring cycles after the last word of a complete report, and the result
registers read ``OUTCOME`` 0 (``NONE``) instead of ``DONE`` or
``CORE_RESET``::

    ERROR at 1521653.900 ns: snapshot sweep step 9 (core reset 3 ring
    cycles from the last word): OUTCOME 0 after a complete report

The ring domain copies the results two cycles after it sees the core's
active level fall. A core reset in that window clears the core's outcome
before the reset flag has passed its two flops into the ring domain, so the
ring copied the cleared value. The core never ends a search with ``NONE``,
so the ring node now records ``CORE_RESET`` when it reads that value. The
interface specification states the window (a core reset within four ring
cycles of the last word may record ``CORE_RESET``), and the bench accepts
either outcome inside it and only ``DONE`` after it. After the fix all 16
bench items pass.

=========================================  =======  =======
Figure                                     Before   After
=========================================  =======  =======
Bench items passed                         15 / 16  16 / 16
FIGURE blocks_dropped                      0        0
FIGURE report_latency_cycles               1,226    1,226
Mutants caught, overall draw of 30         22       26 (87%)
Mutants caught, control draw of 20         n/r      17 (85%)
Mutation check time                        490 s    903-976 s
=========================================  =======  =======

The mutation check caught 22 of 30 in the overall draw (73%, 85% needed,
3 more proved equivalent and 1 set aside), which stands open in
``signoff/pending``. The survivors were a sorter compare bit and a bank
data bit that need noncoherent sums above 2^18, a lane's sample counter
reset, the PHASE reduction state, the ring node's address decode for
registers above 0x3F, the order of the refused and busy answers during a
core reset, a stop in mid-sweep, a write that sets bit 1 of a register other
than ``CONTROL``, and lane 11's configuration select.

The bench then gained checks for the refused answer taking precedence over
busy while the core is in reset, an ABORT right behind a START with a core
reset, writes with bit 1 set to other registers during a search, writes and
reads at 0x50 to 0x7F, an ABORT in the last block followed by a new search,
and a lane whose window crosses the end of the code between its two blocks
(the ``tielanes`` case). Two runs of the mutation check then caught 26 of 30
overall and 17 of 20 in control logic, above both bars.

These survivors remain and are open weaknesses of the bench:

=========  ==================================================  ===============================================
Survivor   Mutant                                              Why no run catches it
=========  ==================================================  ===============================================
2          sorter insertion compare, bit 22 of one entry       shows only when one lane holds seven of the
                                                               eight peaks; no case has one lane that strong
13         lane 3 bank data bit 18 stuck at 0                  a stored sum of 2^18 needs about 182 dumps, some
                                                               7 to 10 s of simulation, over the time budget
4          sample front end ``load`` stuck at 1 for the dump   by reading the RTL no effect at the ports: lanes
           flag                                                copy the flag only at the first streamed sample
17         lane 11 sample counter without reset                by reading the RTL no effect at the ports: the
                                                               counter is loaded before it is read; the proof
                                                               did not finish in time
102, 103,  control draw: lane 2 pipeline clear, sorter         not analysed, since the control bar was met
111        compare bit 20, lane 11 PHASE select
=========  ==================================================  ===============================================

Survivors answered
------------------

``signoff run signoff/acq.toml --only
lock,design,bench,mutants,coverage`` ran before the changes below
(``build/signoff/tests_before``) and after them
(``build/signoff/tests_work``). Both drew the same mutants, and the first
left the seven survivors listed above.

Survivors 2 and 103 both sit in lane 9's list of eight in the sorter, not in
lane 2 as the flat index suggests, because the mutation check's netlist
holds the lists highest lane first. ``list_value[550]`` is bit 22 of entry 1
and ``below[20]`` the compare of entry 3, which the report words of the two
mutants confirm. The ``seven_peaks`` case was added, in which a direct path
and an echo of one satellite arrive in lane 9 at hypotheses 301 and 350, so
that lane 9 holds seven of the eight peaks and its list takes new sums at
every place. Both mutants then give wrong peaks::

    report word 4: got 000003a3, expected 00000301
    report word 8: got 00000201, expected 00000283

Survivor 13 drops bit 18 at the data pin of lane 3's bank, so the sorter
still sees the right sum and the fault shows only when a stored sum of 2^18
or more is read back. The ``strong`` case has 224 one-block dumps of
full-scale samples on a flat code. The model shows that every stored sum of
every lane lies between 2^18 and 2^19 before the last block, and the
mutant's lane 3 then falls out of the peaks::

    report word 2: got 00040f18, expected 00040f80
    ERROR at 2587933.900 ns: strong: 17 report words differ from case strong

The two cases run one after the other in the new run ``strong``, the twelfth
and last that the bench may have. It takes 13.6 s and brings all runs
together from 48 s to 64 s, over the 40 s that the sign-off asks for. The
sign-off only notes this, but each mutation check now takes about two
minutes longer.

Saturation is reached only after 14,124 blocks, about 150 ms of simulated
time and a quarter of an hour in Verilator. A sign-off bench may not reach
into the design to preload the banks, so the search has to run in full, and
it runs outside the sign-off as ``make bench-saturation`` (``tb/bench.mk``)
on the ``saturation`` case.
That run passed in 874 s, with ``SAT`` in the header and in ``RES_STATUS``,
the report, the result registers and all 512 final sums of each lane equal
to the model's. On a copy of the case that expects ``SAT`` clear and one
other sum it failed on all three (``make bench-saturation-test``)::

    ERROR at 153345813.446 ns: lane 3 hypothesis 0 stores ffffff, expected fffffe
    ERROR at 153354933.900 ns: saturation: 1 report words differ from case saturation
    ERROR at 153364293.900 ns: saturation: 1 result registers differ (case saturation, outcome 1)

Since it is not a sign-off run, it kills nothing in the sign-off's figures.

Survivors 4, 17 and 111 change nothing at the ports, and ``make
mutant-proofs`` now proves a property for each in SymbiYosys. The proof of
111 runs the configuration loader and the sequencer into lane 11's PHASE
register. The survivor writes the held bus after lane 11's own word, which
is the last of every copy, so the register holds the right value at every
go. The four tasks take 12 s together, and each fails on a damaged copy
(``make mutant-proofs-test``). *Testbench of acq*, section Mutants that no
run can catch, gives each property and why it is enough.

Survivor 102 leaves lane 2's pipeline running after a stop. Its three or
four hypotheses in flight write bank words that the next search's first
block overwrites before any read, and send final sums that reach the sorter
within 16 core cycles of the stop. The sorter is cleared by the next START.
In simulation, with STARTs sent back to back behind an ABORT in the last
block's sweep, that clear came 52 core cycles after the stop, so no run can
catch it. A proof would have to take in the ring node on its own clock, and
survivor 102 stays open.

===========================================  ========  ========
Figure                                       Before    After
===========================================  ========  ========
Bench runs                                   11        12
Bench items passed                           16 / 16   17 / 17
Bench run time, all runs (sign-off)          48 s      64 s
Mutants caught, overall draw of 30           26 (87%)  28 (93%)
Mutants caught, control draw of 20           17 (85%)  18 (90%)
Survivors left                               7         4
Survivors proved to change no port           0         3
Mutation check time                          1,045 s   1,174 s
Coverage, lines                              98.7%     98.7%
Coverage, branches                           98.9%     98.9%
===========================================  ========  ========

Not checked: survivor 102 has neither a test nor a proof. The saturation
run and the proofs are outside the sign-off, so the saturation lines stay
uncovered in its coverage figures and the three proved survivors still count
as survivors there.

Survivor 102
------------

Survivor 102 keeps lane 2's ``stage_valid`` when a go or a stop arrives
(``rtl/acq_lane.sv:507`` in the mutation check). After a stop in mid-sweep
the lane finishes the hypotheses already in its adder tree: their bank words
are written, and in the last block their final sums go to the sorter. The
survivor was applied to a copy of the RTL, and all twelve runs ran on
it and on the design, with a probe bound into the core that logged each
stop, each late sum at the sorter, each sorter clear and each result copy.
The probe and the copy stayed in the build folder.

Lane 2 had hypotheses in flight at four stops in the twelve runs: the ABORT
in ``code_busy``, the sample resets in ``overrun`` and ``resets``, and the
ABORT in the last block's sweep in ``backpressure``. Only the last sends
late sums. The survivor's three extra sums reach the sorter 11, 13 and 15
core cycles after the stop, and the next clear came about 5,800 cycles
later::

    PROBE stop at 293735.8 ns (cycle 38188), lane 2 stage_valid 1010101
    PROBE lane 2 sum at the sorter 15 cycles after the stop (outcome 2)
    PROBE snapshot 20 core cycles after the stop
    PROBE sorter clear 5798 cycles after the stop

Every place was then examined where the late writes and sums could
show. The ring copies the results 20 to 24 core cycles after the stop in
every run, after the last late sum, and takes zeros for the peaks, the noise
sum, the first block, the block count and ``SAT`` after any outcome but
``DONE``, which the interface specification fixes. ``OUTCOME`` is set by
the sequencer at the stop. A late sum sets lane 2's saturation flag only
after some 14,000 blocks, and the next go clears the flag before any merge
reads it. The noise sum takes the late sums, and the next START clears it.
An overrun stop never finds anything in flight, because the sequencer takes
the out-of-order block only when every lane is ready, and a sample reset
holds START refused for at least 500 ns. That leaves a START sent as early
as the ring allows after an ABORT. With START frames back to back behind
the ABORT, the second frame is sent and the clear comes 52 core cycles after
the stop, 36 after the survivor's last sum::

    PROBE lane 2 sum at the sorter 16 cycles after the stop (outcome 2)
    PROBE snapshot 20 core cycles after the stop
    PROBE sorter clear 52 cycles after the stop
    [359453.900 ns] START 1 behind the ABORT was sent

So no port shows the survivor at the interface's clocks. ``backpressure``
now runs that step: the first START sent behind the ABORT starts a search in
the next block, which must match the model, and the result registers must
hold the ``ABORTED`` zeros until it ends. The result check also requires
``SAT`` in ``RES_STATUS`` to read 0 after every outcome other than ``DONE``,
as the specification states, where it had been masked. The run's simulated
time grows from 719 us to 784 us. Both pass on the design and on the
survivor, as they must.

``make mutant-proofs`` now proves that the survivor changes nothing at the
ports, in five tasks that split the ring node from the core at the command
channel. A single model of both, each on its own clock, was still open after
20 minutes in PDR. *Testbench of acq*, section Mutants that no run can
catch, gives the properties, the assumptions between the two halves and why
they are enough. The nine tasks take two and a half minutes (``late`` 106 s),
and ``make mutant-proofs-test`` fails each of them on a damaged copy::

    SBY  5:40:41 [mutants_late] summary: engine_0 (abc pdr) returned PASS
    SBY  5:41:28 [mutants_ring] summary:   failed assertion acq_ring_node._witness_.check_627 at ring_start_check.sv:139.7-139.43 step 375
    SBY  5:42:22 [mutants_late] summary:   failed assertion late_sums_top._witness_.check_1216 at late_sums_top.sv:371.7-371.44 step 185
    every proof fails on its damaged copy, as it must

``signoff run signoff/acq.toml --only bench,mutants,coverage -j 4`` ran
once after the changes (``build/signoff/m102``), against the run before
them (``build/signoff/tests_work``). The draw is the same, and survivor 102
still counts as a survivor there, since the sign-off does not read the
proofs::

    PASS  bench        17 of 17 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 1002 s
       all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
       control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 149 s

===========================================  ========  ========
Figure                                       Before    After
===========================================  ========  ========
Bench items passed                           17 / 17   17 / 17
Bench run time, all runs (sign-off)          64 s      47 s
Mutants caught, overall draw of 30           28 (93%)  28 (93%)
Mutants caught, control draw of 20           18 (90%)  18 (90%)
Survivors left                               4         4
Survivors proved to change no port           3         4
Mutation check time                          1,174 s   1,002 s
Coverage, lines                              98.7%     98.7%
Coverage, branches                           98.9%     98.9%
===========================================  ========  ========

The two runs shared the machine with other work, and the shorter times
after come from a lighter load, not from the bench. The added step costs
about 65 us of simulated time, some 9% of ``backpressure``.

Not checked: the proofs leave out a core clock that stops in a sample or
ring reset while the ring clock runs, which *Testbench of acq* argues
instead, and three steps between the two proof halves are read off the RTL.
The proofs hold for a ring cycle of five or six core cycles, so they do not
cover other clock ratios.

Ring reset during a code write
------------------------------

The core model's construction showed that a ring reset could turn a code
write into a START. The ring node reset ``cmd_kind`` to START at once,
while the request could still sit in the core's synchronizer with the ring
reset flag not yet up. If the reset came in the two core cycles before the
loader took the request, the loader read START and started a search on a
configuration that the reset was clearing, which then ended ``TORN``. Steps
11 and 12 of the code sweep in ``ring_reset`` did this, and ``STATUS`` read
``ACTIVE`` although no START was written. The run passed because that sweep
checked neither ``ACTIVE`` nor ``OUTCOME``. The interface specification
(Resets) says that a code write caught by a ring reset is not written and
sets ``CODE_DROPPED``.

The ring node now holds ``cmd_kind`` in a register without reset that
changes only when the node sends a command from idle, so a request caught by
a ring reset keeps its kind. A caught code write then goes through the
loader's check, which sees the reset flag and drops it with
``CODE_DROPPED``. An ABORT caught in the same two cycles was read as a START
before, which a running search ignores, so the search went on and reported.
It now reaches the sequencer and ends the search during the reset, with no
report, ``ACTIVE`` 0 and ``OUTCOME`` at ``NONE``. Both were seen in a sweep of
ABORT against a ring reset on a copy of the bench, which stayed in the build
folder. The interface specification now states both outcomes of a caught
ABORT (Resets), and that a caught command never starts a search. No run
checks the ABORT case.

The code sweep now checks at every step that no search starts (``ACTIVE``
0 after the reset, ``RES_STATUS`` 0 some 40 ring cycles later, no report),
and sorts the step as not taken, caught or done, in that order as the reset
moves later. A write answered as sent must be caught or done, and
``CODE_DROPPED`` is cleared by a code write before each step so that it
marks the step's own write. On the released ring node the run fails::

    ERROR at 1980253.900 ns: code sweep step 11: ACTIVE after the ring reset, with no START written (STATUS 0005)
    ERROR at 1981893.900 ns: code sweep step 11: RES_STATUS after a ring reset: register 40 reads 0005, expected 0000
    ERROR at 1983293.900 ns: code sweep step 12: ACTIVE after the ring reset, with no START written (STATUS 0005)
    ERROR at 1984933.900 ns: code sweep step 12: RES_STATUS after a ring reset: register 40 reads 0005, expected 0000

With the fix it passes, and so do the other eleven runs::

    [2008653.900 ns] code sweep: 11 not taken, 5 caught (3 of them answered), then done
    acq_tb: test ring_reset finished at 2095974 ns with 0 errors

Task ``kind`` now proves that ``cmd_kind`` holds through a ring reset, and
the core model assumes no more than that, where before it let the kind
change at any time in a ring reset. On the released ring node ``kind``
fails at step 8, with an ABORT pending when the reset turns the kind to
START. The damaged copy of ``make mutant-proofs-test`` now changes
``cmd_kind`` in the kind's own register while the node waits for the
acknowledge to fall. All nine tasks pass in 80 s (``late`` 42 s), and
every one fails on its damaged copy::

    SBY  6:00:16 [mutants_kind] summary:   failed assertion acq_ring_node._witness_.check_625 at ring_start_check.sv:145.7-145.74 step 9
    every proof fails on its damaged copy, as it must

===========================================  ========  ========
Figure                                       Released  Fixed
===========================================  ========  ========
Code sweep steps that start a search         2         0
Code sweep steps caught (answered)           3 (3)     5 (3)
``ring_reset`` errors                        4         0
``ring_reset`` simulated time                2,096 us  2,096 us
Other bench runs passed                      not run   11 / 11
Task ``kind``                                fails     passes
===========================================  ========  ========

The new checks add 21 us of simulated time to ``ring_reset``, about 1%.
Run 21, the whole sign-off of the fixed design (``runs/release_1_0_1.rst``),
drew the same 50 mutants and found the same four survivors, 4, 17, 102 and
111, all proved by ``make mutant-proofs``::

    PASS  bench        17 of 17 items passed, 57 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1618 s
       all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
       control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 457 s
       lines    98.729 %, 1165 of 1180
       branches 98.87 %, 525 of 531

The lines under ``mutants`` and ``coverage`` are their items in the run's
report, shortened. Not checked: the bench cannot see whether a caught word
reached the code RAM, because the reset also clears ``CODE_WORDS`` and
every search needs the code loaded again. A fourth step between the two
proof halves is now read off the RTL and not proved: ``cmd_kind`` has no
reset, so it changes only at a ring edge, and ``kind`` cannot tell that
from a change between two edges.

Release 1.1: the gated RTL
--------------------------

The clock gates of release 1.1 changed the text of the lanes, the sorter,
the report and the top level, so the sign-off drew a new set of mutants.
Its coverage and mutation check on the gated RTL with the locked bench
alone (run 23, ``signoff run --only coverage,mutants``) gave::

    PASS  mutants      2 of 2 items passed, 1176 s
       all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
       control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 147 s
       lines    98.763 %, 1198 of 1213
       branches 98.891 %, 535 of 541

Both mutant figures fell below release 1.0.1's (93% and 90%), and coverage
did not. Seven mutants survived:

======  ========  =========================================================  ========================================
Mutant  Draw      Change                                                     Answer
======  ========  =========================================================  ========================================
2       all       hypothesis bit 8 stuck at 1 when lane 7's list inserts     sorter cases (extra bench)
4       all       the front end's ``load`` stuck at 1 for ``blk_dump``       proof ``front``
11      all       the configuration valid stage of column 0 never reset      proof ``valid`` (see the last section)
21      all       lane 2's ``take`` ignores ``restart``                      proofs ``take`` and ``restart``
96      control   lane 5's ``below[2]`` stuck at 0                           sorter cases (extra bench)
101     control   ``go || stop`` stuck at 0 where ``stage_valid`` clears     proofs ``contract``, ``late``, ``empty``
105     control   lane 11's compare stuck at 1                               sorter cases (extra bench)
======  ========  =========================================================  ========================================

The gate enables themselves left no survivor. An enable that opens a gate
too often loads registers that nothing reads in those cycles, which the
sign-off's own proof replaces as equivalent, and one that opens it too
rarely breaks the results. The gate checks (``make gate-checks``) see the
first kind too.

The sorter survivors 2, 96 and 105 sat in the lower entries of the lists of
lanes 7, 5 and 11. Those entries only reach the report when one lane holds
most of the eight peaks, and no case of the bench did that for these lanes.
``model/make_sorter_cases.py`` now writes four one-block cases into
``tests/cases_sorter``, in which lane 5, 7, 11 or 3 holds all eight peaks.
The peaks arrive out of order, on both sides of hypothesis 256 and with
ties. The sign-off runs them on the unchanged bench as an extra bench
(``+cases=tests/cases_sorter +test=wrap``, about 4 s in Verilator), and they
pass on the RTL. On copies of the RTL with each survivor applied, the run
fails in the case of that lane, with 3, 14 and 16 report words and as many
result registers wrong. The bench's ``wrap`` run reads four fixed case
folders, so the sorter cases use those folder names. The locked
``tests/cases`` stays as released.

Survivor 21 passes the sorter cases too. It now has a proof, task ``take``
of ``make mutant-proofs``. The lane with the survivor's patch runs in the
half-cycle clock model from reset, with ``scan_en`` free. In it,
``word_next`` equals a copy loaded through the design's own gate whenever
``next_valid`` is set. A restart clears ``next_valid``, and only a take that
reloads ``word_next`` in the same cycle sets it again, so the extra load is
never read. The rest of the argument is read off the RTL: ``take`` with
``restart`` high reaches only the gate of ``word_next``, and ``word_next`` is
read only into ``word_now`` with ``next_valid`` set. The task proves in 2 s.
On a copy whose restart leaves ``next_valid`` set, it fails in 3 s at step
13. A miter of the whole lane against the survivor was still open after 20
minutes and was dropped.

Survivor 11 leaves one valid bit of a configuration stage without its reset.
Its input comes from a stage that the reset clears, and every reset lasts at
least 500 ns with the clock running (*Badgerhole-ACQ interface*, Resets), so
the bit is clear long before the reset ends. It has no proof, and the
sign-off counts both 11 and 21.

The mutant proofs of release 1.0.1 cut the clock gate out as a black box,
which left every gated register on a free clock, so the proofs failed on the
gated RTL. The proofs now model the gate as its latch and AND
(``tb/proofs/cell_stubs.sv``). The core tasks run with the clock toggling at
every step (``tb/proofs/proof_clock.v``) and resets changing only as the
clock rises, and ``count`` holds ``scan_en`` low, which opens the counter's
gate without a sample. The two lane patches were rebased on the gated lane.
All nine tasks prove, and each fails on its damaged copy:

======== ============ ==============
Task     Proof (s)    Damaged (s)
======== ============ ==============
count    2            10
front    0            1
lane     1            2
phase    237          43
ring     1            18
kind     1            1
contract 2            7
late     530          270
empty    20           255
======== ============ ==============

These times are from runs side by side on an otherwise light machine, and
``late`` varied from 530 to 589 s and ``empty`` from 20 to 176 s between
runs. Beside the layout and the mutation check in CI, ``late`` passed its
20-minute limit, so each task now has 40 minutes and the longest start
first.

ABORT across a ring reset, and survivors 11 and 21
--------------------------------------------------

No run checked an ABORT caught by a ring reset, although the interface
specification (Resets) now gives its two endings: the ABORT reaches the
core, which ends the search with no report and leaves ``OUTCOME`` at
``NONE``, or it is lost and the search runs on and reports. A bench of its
own, ``tb/acq_abort_reset_tb.sv`` with the class ``AcqAbortResetBench``
(``tb/acq_abort_reset_pkg.sv``, derived from the bench class), now sweeps
the ABORT across the reset. Each step loads ``ties`` (a one-block search),
starts a search and sends an ABORT whose S0 lies -13.5 to 21.5 ring cycles
from the assertion of a 500 ns ring reset, one ring cycle apart except
inside the reset. Five more steps move the reset in tenths of a ring cycle
across the edge at which the node raises the request. *Testbench of acq*,
section ABORT across a ring reset, gives the endings that each step may
have. It ran with ``make bench-abort-reset``, which builds it as the
sign-off builds the bench, and as an extra bench in a copy of
``signoff/acq.toml`` with ``--only bench`` and ``--only coverage``. The
bench check does not run extra benches, and the coverage check ran it and
passed::

    [1965293.900 ns] ABORT sweep from -13.5 to 21.5 ring cycles: EEEEEEEEERRRRRRRRRRRRRRRAAAA
    [2298493.900 ns] ABORT sweep across the request edge: REEEE
    [2298493.900 ns] ABORT sweep: 13 ended with OUTCOME NONE, 16 ran on and reported, 4 aborted after the reset
    acq_abort_reset_tb: test abort_reset finished at 2375574 ns with 0 errors
    PASS  coverage     3 of 3 items passed, 280 s

An ABORT whose request rose before the reset ended the search (``E``), down
to S0 at -5.5, where the reset cut off the answer but not the request. From
S0 at -4.5 the reset cut the frame, and the search ran on (``R``), as it did
for frames inside the reset, at the two dead edges after it, and refused
with ``CORE_RESET`` at 15.5 to 17.5. From 18.5 the ABORT was sent and ended
the search as ``ABORTED``. The reset 0.05 ring cycles after the request rose
lost the request, and from 0.15 on the core had taken it, so both caught
endings occur. Coverage stays at 98.763% of lines and 98.891% of branches.

``make bench-abort-reset-test`` runs the same bench on two damaged ring
nodes, and both fail. A node that keeps ``active`` set through its reset
records the core's ``ABORTED`` once the reset ends, where ``NONE`` is
required, and a node that answers ABORT as sent without sending it lets the
searches run on::

    ERROR at 61973.900 ns: ABORT -13.50 ring cycles from the ring reset: 1 result registers differ (case ties, outcome 0)
    ERROR at 74293.900 ns: ABORT -13.50 ring cycles from the ring reset: the ABORT had crossed before the reset, but the search ran on
    ERROR at 1922973.900 ns: ABORT 18.50 ring cycles from the ring reset: unexpected report (first block 172)

The interface specification gives two endings for an ABORT caught by the
reset, but the sweep also meets ABORTs that the reset does not catch. One
that has crossed
before the reset ends the search as ``ABORTED``, and the reset then clears
the result registers, so it reads as the first ending. Frames that meet the
reset or its two dead edges get no answer, and ABORTs refused while
``CORE_RESET`` is up change nothing. An ABORT sent after the reset is an
ordinary one and ends the search as ``ABORTED``, a third ending that the
bench requires there. The bench also requires the first ending for an ABORT
sent 12 or more ring cycles before the reset, since the command spacing
rule says that it has crossed by then.

Survivor 21 (lane 2's ``take`` ignores ``restart``) had a proof of one
property, with the rest of the argument read off the RTL. Task ``restart``
of ``make mutant-proofs`` now compares lane 2 with the survivor against the
design's lane 2 whole: every output and bank pin is equal from reset, for
any inputs. The bank of the survivor's lane is tied to the design's, which
the equal bank pins justify. A miter of the two lanes had stayed open after
20 minutes in PDR. ABC's register correspondence (``scorr``) ahead of PDR
closes it, once the checker adds a pair that holds ``word_next`` only where
``next_valid`` is set, the one place where the two lanes differ. Plain PDR
runs beside it as a second engine for the two new tasks, since it finds the
counterexamples of the damaged copies far sooner.

Survivor 11 (column 0's configuration valid stage never reset) was only
argued. Task ``valid`` holds the valid stages of columns 1 and 0, the
survivor's stage beside the design's, column 0's data stage and lanes 0 and
2, which are all that the stage drives. The core reset starts low and is
either asserted and released as the clock rises or a pulse at any step,
which stands for a reset with the clock stopped, so the proof needs none of
the specification's reset assumptions. The survivor's stage keeps a 1 from
a reset up to the first rising edge after it, and lane 0 may then load
``FREQ`` from the data stage, which the reset has cleared to the value that
``FREQ`` already holds. Every lane output, bank pin, ``freq`` and
``start_phase`` is equal to the design's. The damaged copy keeps the data
stage out of the reset, and the proof fails at once on the checker's
relation that the data stage holds zeros after a reset. Without that
relation the same copy failed at step 7 on lane 0's ``start_phase``, but the
proof of the design then did not close within 10 minutes, so the relation
stays::

    SBY  4:32:34 [mutants_valid] summary: engine_1 (abc pdr) returned PASS
    SBY  4:33:16 [mutants_restart] summary: engine_1 (abc pdr) returned PASS
    SBY  4:27:26 [mutants_valid] summary:   failed assertion config_valid_top._witness_.check_63 at config_valid_top.sv:111.5-111.51
    SBY  4:27:42 [mutants_restart] summary:   failed assertion lane_restart_top._witness_.check_2412 at lane_restart_top.sv:155.7-155.59 step 9

====================================================  ==========================================
Check                                                 Result
====================================================  ==========================================
``make bench-abort-reset``, one core                  BENCH PASS, 2,376 us simulated, 25 to 32 s
same run in the sign-off's coverage build             BENCH PASS, 34 s
``make bench-abort-reset-test``, two builds and runs  both fail (12 and 11 errors), 3 min 53 s
task ``restart`` (survivor 21)                        proved, 37 to 41 s
task ``restart`` on its damaged copy                  fails at step 7 to 9, 15 to 18 s
task ``valid`` (survivor 11)                          proved, 283 to 335 s
task ``valid`` on its damaged copy                    fails, 26 to 28 s
``make mutant-proofs``, 12 tasks, one at a time       all proved, 20 min (``late`` 729 s)
``make mutant-proofs-test``, one at a time            all fail, 16 min (``late`` 545 s)
====================================================  ==========================================

The times are from a machine shared with other runs, where the bench's
twelve runs took 162 s against the 47 to 64 s recorded above, so they are
high. Task ``take`` stays, and task ``restart`` covers what it proves.

Not checked: the sign-off still counts 11 and 21 as survivors, since it
reads neither the proofs nor a new bench run's catches until a mutation
check is run with the extra bench in ``signoff/acq.toml``. The fan-out of
survivor 11's stage (lanes 0 and 2 of band 0) is read off ``acq.sv``. The
ABORT bench adds about 25 to 35 s to every mutation run that reaches it.
