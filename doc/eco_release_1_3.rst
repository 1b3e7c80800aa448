Release 1.3: block discards and the result commit
=================================================

Release 1.3 mends two faults of release 1.2 in one layout change. Blocks
that arrive while a search waits for its report to leave are now
discarded, and the ring domain no longer keeps a copy of the results that a
core reset may have torn. Release 1.2 is signed off and its layout is kept,
so, as for release 1.2, the RTL changes are patches on a copy and the layout
change is a script on release 1.2's routed database. The figures of the
layout are in the run record (*Badgerhole-ACQ runs*, Release 1.3).

What the neighbours see
-----------------------

Nothing changes at the pins. The abstract is the same file, and the timing
views are written again from the changed layout.

On the peak link and the ring, a search now gets the first block that
completes after its START however long the receiver held ``pk_ready`` low
for the report before it, and a START repeated while it is refused no
longer loses the search to an ``OVERRUN``. On the ring, ``ACTIVE`` falls
three ring cycles later after a search than in release 1.2, and a core
reset that comes up to one ring cycle after the results are copied still
ends the search with ``CORE_RESET`` and zero results (*Badgerhole-ACQ interface*, Searches).

Block discards
--------------

The sample front end offers each full buffer to the core, and the buffer
stays held until the sequencer takes it, with or without streaming it to
the lanes. In release 1.2 the sequencer discarded offers only while idle.
From the take of a search's final block until the last word of its report
had left, it neither took nor discarded them, so with ``pk_ready`` held low
both buffers filled and every block that started meanwhile was dropped
whole. The idle state then discarded the two held blocks one handshake at a
time, and a START taken at once could find one of them still held and take
it as its first block.

The sequencer now takes blocks only in its run state and holds an offer
only during the configuration load, where a block that completes after the
START is the search's first. In every other state (idle, the final block's
settling, the drain, the merge, the report, the overrun and torn ends) it
discards each offer in the cycle after it is seen settled. An offer is
still visible in the cycle after its take, because the front end leaves its
offer state on the edge that follows, so a discard waits while
``blk_take`` is high. Release 1.2's three-cycle wait after an idle discard
(``SETTLE_DISCARD``) goes, since ``settle`` also times the final block's
settling, which a discard must not cut short.

Result commit
-------------

The ring node copies the core's results when it has seen the core's active
level low for three ring cycles. A core reset clears those results at once
through the reset tree, while the core reset flag of the ring domain rises
two ring edges after ``rst_n`` falls. A reset that falls in the ring cycle
before the copy could therefore reach some of the copied bits before the
copy edge and others after it, with the flag still low.

The node now keeps ``ACTIVE`` at 1 for three more ring cycles after the copy,
and ``ACTIVE`` falls at the third. If ``rst_n`` fell at or before the copy
edge, the reset's capture flop is already set at that edge, the flag's first
stage is set at the next edge and the flag at the one after, so the flag is
seen while ``ACTIVE`` is still 1. It then records ``CORE_RESET`` with zero
results over the copy, at the edge at which ``ACTIVE`` falls, as for any
core reset during a search. A reset that falls after the copy edge cannot
reach the copy, so the copy holds the search's own outcome and results. The
argument needs no bound on the delay of the clears. The end count of the
node grows from two to three bits for this.

How the change is made
----------------------

===================================  ===============================================
Patch                                Change
===================================  ===============================================
``rtl_block_discard.patch``          the sequencer's discards in every state but the
                                     run and the configuration load
``rtl_result_commit.patch``          the ring node's three cycles between the copy
                                     and the fall of ``ACTIVE``
``tb_held_blocks.patch``             a bench run of its own with ``pk_ready`` held low
                                     across block ends (``make eco-1-3-bench-held``)
``tb_copy_reset.patch``              a bench run of the ring node with each clear of the
                                     results arriving at its own time around the copy
                                     (``make eco-1-3-bench-copy``)
===================================  ===============================================

The patches are in ``eco/release_1_3``. ``make eco-1-3-tree`` copies
``rtl``, ``model``, ``tb`` and ``tests`` to ``build/eco_1_3/tree`` and applies
release 1.2's patches and then these. The model is release 1.2's, and the
cases that it writes there must equal release 1.2's. The copy is
synthesized with the released script, ``flow/eco_netlist.py`` gives that
netlist release 1.2's scan flop kinds and chains, and the new end count bit
follows the count's other bits in the ring clock's chain.

The layout stages are release 1.2's, ``flow/eco_update.tcl`` and
``flow/eco_repair.tcl``, run on release 1.2's final database into
``build/eco_1_3``. The release's own final stage, GDS merge and hand-off
rules then run there. The clock tree is not rebuilt, and the new flop hangs
on a leaf of the ring clock's tree and of the scan enable and reset trees
with room under the fanout limit.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration, ``signoff/acq_eco_1_3.toml``,
with every goal, mode, crossing and setting of release 1.2's. Its
``[frozen]`` table starts from release 1.2's final layout as make rebuilds
it, with the new flop and the cells that the netlist update removes as its
exceptions. Its own targets are twice an estimate from the RTL change of
about 30 cells added and 60 nets routed again:

======================================  ======================================
Figure                                  Target
======================================  ======================================
Cells moved                             0
Cells added                             at most 60
Nets rerouted                           at most 120
Setup slack, ``func``, slow corner      at least +0.77 ns (a tenth of the period)
Hold slack                              at least 0
Core clock skew                         at most 0.35 ns
======================================  ======================================

``make signoff`` builds release 1.1, release 1.2's ECO and then this one,
and runs the sign-off and every own check that applies on release 1.3. The
hand-off views and ``views/`` are release 1.3's.
