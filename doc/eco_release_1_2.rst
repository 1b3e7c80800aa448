Release 1.2: noise sum without the peaks
========================================

In release 1.1 the report's noise sum (words 18 and 19, and ``RES_NOISE_0``
to ``RES_NOISE_2``) is the sum of all ``LANES`` x 512 final noncoherent
sums, the eight peaks included. A receiver that compares each peak with the
mean of the hypotheses that were not reported has to take the peaks back out
itself, and with a strong signal the peaks' own energy raises the floor that
they are judged against. Release 1.2 sends the sum without the eight peaks.

Release 1.1 is signed off and its layout is kept. Its RTL, constraints and
layout scripts stay as they are, so that make still rebuilds its database
byte for byte, and the change is a script on that routed database. This
document is the plan of that change. It was written before the layout
stage's script, and the figures that came later are in the run record
(*Badgerhole-ACQ runs*, Release 1.2).

What the neighbours see
-----------------------

The noise sum is the sum of every final noncoherent sum less the eight that
the report names as peaks (*Badgerhole-ACQ interface*, Arithmetic). It keeps
its 40 bits and its place in the packet and in the result registers, and it
is never negative, since the peaks are among the sums. With 12 lanes whose
sums are all 100 except one of 5,000, release 1.1 sends 619,300 and
release 1.2 sends 613,600.

Every other word, field, register, port and outcome is as released. The
report starts ten core cycles later than before, because the sorter spends
ten cycles on the subtraction before it tells the sequencer that the
results are ready. The sustained workload measured 1,226 cycles from the
last sample to the header in release 1.1 and 1,236 on the changed RTL,
against the limit of 1,398. The merge and header row of the latency budget
(*Badgerhole-ACQ specification*, Peak sorter and report) grows from 100 to
110 cycles and the margin from 119 to 109.

The sorter change
-----------------

The noise accumulator already adds in two halves of 20 bits, with the carry
into the upper half taken one cycle late, and its operand is the registered
sum of the lanes' sums (``round_sum``, 28 bits). After the merge each
peak goes in turn into ``round_sum``, inverted and with ``4'hF`` above it, through
an 8-to-1 select on the 24-bit ``top_value`` entries indexed by a 3-bit step
count. The accumulator then adds it with a carry in of 1 into the lower half
and twelve ones above ``round_sum`` in the upper half. Each step so adds
``2^40 - N`` of one peak, and the late carry makes the 40-bit result exact
one cycle after the last step. The select sits in front of the
``round_sum`` register and not in front of the adders, so both adders still
start at registers.

Counting from the clock edge at which the last chain entry enters the peak
list (edge D, at which release 1.1 set ``done``):

===========  =============================================================
Edge         Step
===========  =============================================================
D            ``removing`` set, ``remove_entry`` 0
D+1 .. D+8   Peak 0 to peak 7 loaded inverted into ``round_sum``
D+2 .. D+9   Peak 0 to peak 7 subtracted from the total, one an edge
D+8          ``removing`` cleared
D+9          ``round_sum`` back to zero, ``remove_carry`` set
D+10         Last carry into the upper half, ``done`` set
D+11         Sequencer takes ``done`` and starts the report
===========  =============================================================

The four new registers (``removing``, ``remove_entry[2:0]``,
``round_negative``, which marks ``round_sum`` as an inverted peak, and
``remove_carry``, six flops) sit behind the noise sum's clock gate, whose
enable also takes ``drain_end`` and the three step flags. They are scan
flops with a reset, like every other register of the core. ``done`` stays on
the free clock and is now set from ``remove_carry``.

The results are final once ``done`` is set, and they hold until the next
START. The peak list loads only on ``clear`` or while the chain drains, and
the drain has ended at edge D. The triple sums and so ``round_next`` are
zero from two cycles after the last sum, and the sequencer waits 32 cycles
after the lanes are ready before the merge, so nothing else reaches the
accumulator while the peaks leave it. An assertion in the sorter checks
both. The ring domain copies the results only after the report
has left and the search has ended with ``DONE``, which is well after
``done``, so the qualified results crossing of release 1.1 stands as it is.

Ends of a search during the subtraction:

- ABORT or a sample reset while the sequencer waits for ``done``: the
  sequencer ends the search (``ABORTED`` or ``SMP_RESET``) and ignores the
  later ``done``, and the sorter finishes its ten cycles unseen. No report
  is sent and the result registers read 0, as for any end before the report.
- A START right after such an end: the sequencer's ``clear`` stops the
  subtraction and clears the totals, since ``clear`` wins in every sorter
  register.
- A core reset: every sorter register is reset. The ring records
  ``CORE_RESET``.
- A ring reset: the core carries on and the report is sent whole. The
  search ends while the ring domain is still in its 500 ns reset, so the
  ring records nothing for it and ``OUTCOME`` reads ``NONE``, as in
  release 1.1.
- Overrun: the sequencer leaves the run state at the final block, so a
  dropped block after that cannot end the search.

The subtraction cannot go below zero, because it removes eight of the sums
that were added. Saturated sums change nothing: 6,144 sums of at most
16,777,215 stay below 2^40. Ties at the eighth place change no figure,
because equal values swap.

How the change is made
----------------------

Every RTL, model and test change is a patch in ``eco/``:

===================================  ===============================================
Patch                                Change
===================================  ===============================================
``rtl_sorter.patch``                 the subtraction, its registers and the gate enable
``model.patch``                      the model's noise sum, and three model tests
``tb_gate_checks.patch``             the noise group's gate check allows the new steps
``tb_removal_ends.patch``            a bench run of its own that ends searches across the
                                     removal (``make eco-bench-ends``)
===================================  ===============================================

``make eco-tree`` copies ``rtl``, ``model``, ``tb`` and ``tests`` to
``build/eco/tree``, applies the patches there and lets the patched model
write the bench cases again. It fails if any file of a case other than
``report.hex`` and ``ring.hex`` changes. The locked bench runs on that copy
with ``+cases`` pointing at the copy's cases.

The copy is synthesized with the released synthesis script. That netlist is
the sign-off's ``files.synth``, and the equivalence proof of the ECO's final
netlist runs against the patched RTL itself.
``flow/eco_netlist.py`` then gives it the released layout's scan flop kinds
and chain order, so that it differs from the layout only where the RTL
changed. The six new flops join the chain right after
``u_sorter.noise_carry``, the register next to them in the noise group, so
that chain grows from 3,794 to 3,800 flops.

The layout stage reads release 1.1's final database and:

1. removes the fill, locks every cell in place and opens an incremental
   global route;
2. changes the netlist to the scan view above, which adds the new cells
   near the logic they join and removes what no longer serves;
3. legalizes the new cells into free sites, with every other cell locked;
4. takes up the wires of every net that gained or lost a pin, and routes
   those nets globally and then in detail;
5. extracts the parasitics and repairs timing on the new cells only, with
   the old cells held as they are;
6. places fill in the gaps, connects the supplies and extracts again, with
   the released final stage's script.

The clock tree is not rebuilt. The new flops hang on the leaf nets of the
noise gate's tree, which already drives the 173 flops of the noise group
(the triple sums, ``round_sum``, ``noise_carry`` and ``noise``) and then
drives 179.

Estimate
--------

The ECO was estimated from the RTL change before the stage script was written:

======================================  ==================  ======================================
Part                                    Cells added         Nets touched
======================================  ==================  ======================================
8-to-1 select of 24 bits                170                 170 new, 192 peak outputs gain a pin
Choice at ``round_sum``, 28 bits        30                  30 new, 28 ``round_next`` nets
Carry in and upper operand bits         30                  30 new, 40 noise outputs
Steps, gate enable and ``done``         20                  20 new, 10 control nets
New flops                               6                   6 new, 2 scan nets
Repair buffers after routing            40                  40
Total                                   about 300           about 600
======================================  ==================  ======================================

Cells that no longer serve go, which should be few, because the adders stay.
The router may also move wires of nets next to the changed ones, so the plan bounds
the rerouted nets at twice the estimate. A trial of the netlist change on
the scan view, run before the stage script was written, counted 242 new
gates, 5 new registers, 2 cells removed and 570 nets with other pins, in line
with the estimate. That trial was of a first form of the patch, which put
the peak select in front of the adders. Before any repair it missed setup
by 2.66 ns, because the select and its 55-load step line came ahead of the
released 20-bit carry chain, which synthesis had built for a register at its
input. The patch was changed to the ``round_sum`` form above before the
stage script was written.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration, ``signoff/acq_eco.toml``. It
includes the locked limits and repeats every goal, mode, crossing, power
window and setting of the release's configuration. Its ``[frozen]`` table
starts from release 1.1's final layout as make rebuilds it and keeps the
pins, their order, the outline, the placement and the clock tree. The
exceptions are the fill cells (the fill is placed again around the new
cells), the cells that the change removes, and the new flops on the tree.
Its own targets:

======================================  ======================================
Figure                                  Target
======================================  ======================================
Cells moved                             0
Cells added                             at most 600
Nets rerouted                           at most 1,200
Setup slack, ``func``, slow corner      at least +0.77 ns (a tenth of the period)
Hold slack                              at least 0
Hold cells                              under 2% of the cell area
Static IR drop                          at most 2%
Core clock skew                         at most 0.35 ns
Memory clock lead                       the release's windows
Power on the sustained workload         at most 140 mW
======================================  ======================================

``make signoff`` builds release 1.1, then the ECO, and runs the sign-off and
every own check that applies on both layouts. The hand-off views and
``views/`` are the ECO layout's, and its abstract keeps release 1.0.1's pin
list.
