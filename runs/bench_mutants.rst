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
