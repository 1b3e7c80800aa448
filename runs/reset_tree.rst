Reset trees and the memory clock lead
=====================================

Runs 14 to 18 changed how the resets reach their registers and how early
the memories are clocked. Run 19, the whole sign-off of the result, is in
``signoff_closure.rst``.

Reset trees
-----------

Until run 13 the placement left each synchronized reset as one net and let
electrical repair buffer it. The core reset has 22,739 clears. Repair kept
within the fanout limit, and it also cut every long reset net into pieces of
about 70 to 130 um, because it treats nets into set and reset pins as open to
crosstalk. The result was a chain of up to 35 buffers between the
synchronizer and the farthest clear. On run 13's layout, rebuilt with the
same scripts and read with the flow's own extraction at the slow corner in
``func``::

    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      4     35     0.659     5.094    4.435     1.327     1.218
    u_smp_reset        793      2      8     0.402     1.677    1.274    56.612     1.019
    u_ring_reset      1076      2     12     0.362     2.781    2.419    34.961     1.097

The recovery margin was therefore whatever repair happened to leave, and one
trial placement before run 10 missed by 0.35 ns.

Run 14 built the project's own reset tree in the placement, before repair. The clears
are halved across the wider side of their box until no group holds more
than eight, a buffer goes to the middle of each group, and the buffers are
grouped again level by level. Repair still owned the tree's nets, and cut
the long upper levels into chains as before. The placement then read::

    g_column[0].g_lane[2].u_lane.word_read[32]$_DFF_PP0_/RESET_B    7.46   10.22   -2.76 (VIOLATED)

on a path through more than 50 buffers from ``rst_n`` (test mode, bounded at one core
period), 20 of them between the pin and the select mux, which the placer
had put 1.1 mm away.

Run 15 kept repair off the tree's nets, split the clears at the middle bank
row first, gave the upper levels ``buf_16`` repeaters every 500 um on their
long branches and double spacing, and put the select mux beside the top
buffer. Repair's own estimate then named no reset net that a switching
neighbour could flip. With the top level left without repeaters it had
named six, and two far branches broke the slew limit (2.88 ns against
2.51). The same run on the routed layout, at both corners and in both modes,
is in the table below under run 18, which has the same trees.

Memory clock lead
-----------------

Run 13's sign-off hold slack was +0.018 ns, at a bank's DIN pin at the fast
corner. The memories were clocked about 0.6 ns ahead of their registers at
the slow corner, which left 0.11 to 0.26 ns at the fast corner, while a DIN
path needs about 0.28 ns of lead to meet the pin's 0.37 ns hold with no hold
cell. Every DIN path therefore leaned on hold cells padded exactly to the
flow's 0.05 ns margin, and what was left at sign-off was the difference
between the flow's extraction and the sign-off's.

=======================================  ========  ========  ========  ========
Run                                      15        16        17        18
=======================================  ========  ========  ========  ========
Lead aimed at, slow corner               0.6 ns    0.9 ns    1.1 ns    1.1 ns
Memory clock taken through a tap         no        no        no        yes
Setup slack, routed (ns)                 +0.696    +0.555    +0.706    +0.571
Hold slack, routed (ns)                  +0.031    +0.036    +0.076    +0.085
Hold cells, share of cell area           0.89%     0.72%     0.56%     0.04%
Hold cells on SRAM inputs                0.55%     0.13%     0.15%     0.00%
Core clock skew (own check, ns)          0.310     0.381     0.342     0.207
=======================================  ========  ========  ========  ========

Runs 15 to 17 are read with the flow's extraction of that time, whose via
resistance was a tenth of the technology LEF's. Run 18 and later extract as
the sign-off does. A ``--only timing`` run of the sign-off on run 17 read
+0.544 ns of setup and +0.077 ns of hold, with the worst hold now on scan
shift paths and the DIN pins at +0.088 ns.

A larger lead costs the write side nothing that matters (the SRAM inputs
keep about 5 ns of setup) and gives the bank read more room (+1.02 ns
instead of +0.73 ns in run 17). It moved the memories' clocks to levels one
or two below the root, though, and each memory's buffer, standing beside its
pin, hung up to a millimetre of wire on a trunk net. Every register below
that net arrived late, and the own skew check failed in run 17 (0.379 ns
with the sign-off's parasitics, against 0.35). Run 18 puts a tap buffer
beside the level's driver, so that the trunk only sees one input, and the
tap drives the wire to the memory's own buffer. The skew fell to 0.207 ns.

Run 18's reset trees with the flow's extraction (sign-off style)::

    Reset trees, corner slow, constraints acq_func.sdc, parasitics 6_final_slow.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     1.370     2.213    0.843     2.861     3.057
    u_smp_reset        793      4      4     0.729     1.096    0.367    56.583     1.748
    u_ring_reset      1076      4      5     0.750     1.184    0.434    35.381     2.465
    Reset trees, corner slow, constraints acq_shift.sdc, parasitics 6_final_slow.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     1.370     2.213    0.843     3.418      none
    u_smp_reset        793      4      4     0.729     1.096    0.367     5.492      none
    u_ring_reset      1076      4      5     0.749     1.184    0.434     4.490      none
    Reset trees, corner fast, constraints acq_func.sdc, parasitics 6_final_fast.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     0.556     0.963    0.407     5.557     1.170
    u_smp_reset        793      4      4     0.280     0.437    0.157    58.207     0.654
    u_ring_reset      1076      4      5     0.337     0.553    0.217    37.372     0.963
    Reset trees, corner fast, constraints acq_shift.sdc, parasitics 6_final_fast.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     0.556     0.963    0.407     5.916      none
    u_smp_reset        793      4      4     0.280     0.438    0.157     6.835      none
    u_ring_reset      1076      4      5     0.337     0.553    0.217     6.357      none

Figures of the sign-off's own parasitics are in ``signoff_closure.rst``.

Not checked
-----------

No tool here measures crosstalk on the routed reset trees. The only figure
is electrical repair's estimate at placement, which named none of the
tree's nets in runs 15 to 18.
