Power recovery by clock gating
==============================

Release 1.0.1 drew 185.6 mW on the sustained workload against the block's
limit of 140 mW, and more than half of it was clock for registers that held
their value or carried nothing used (*Badgerhole-ACQ runs*, power
breakdown). Release 1.1 puts a clock gate in front of those registers (26
new ones in each lane beside its four old ones, one for each sorter lane
list, the peak list and the noise sum, two in the report and one for each
gated broadcast stage), and each gate opens only in the cycles in which its
registers load (*Badgerhole-ACQ specification*, Clock gating). This record
measures the change with the power breakdown on both layouts, grouped the
same way.

On the release 1.1 layout (run 23) the sign-off's power check reads
109.11 mW, down from 185.61 mW on the release 1.0.1 layout (run 22). The layout tool's
timer reads 97.13 mW, down from 150.01 mW. The plan expected about 120 mW.
Run 23 ran only the sign-off's power, slack, electrical and clock checks
on that layout. The release's whole sign-off is recorded in the runs table.
The tables below are run 23's. The later layout of run 26, whose routed
clock trees are evened out with smaller tree cells for the skew limit,
reads 106.23 mW by the sign-off; the breakdown was not run on it.

Runs and inputs
---------------

Both layouts were read as they stand, each with the activity, the typical
parasitics and the per-instance power of a sign-off power check of that
same layout. The window is the workload search in both, 59,054 to 150,854 ns
(11,934 core cycles), and both gate-level runs gave a report latency of
1,226 cycles.

=====================  ==========================================  ==========================================
Input                  Release 1.0.1 layout (run 22)               Release 1.1 layout (run 23)
=====================  ==========================================  ==========================================
Layout                 ``build/acq_v1.0.1``, 6_final.odb and .def  copy of ``build/acq``, 6_final.odb and .def
Sign-off power check   ``build/signoff/release`` (run 22)          ``build/signoff/power_gated``
Sign-off power         185.61 mW                                   109.11 mW
=====================  ==========================================  ==========================================

The layout of release 1.1 was copied as soon as its power check had
finished, and every instance in it has a line in that check's
``power/instances.tsv`` (the breakdown stops otherwise). In both runs the
timer kept its own activity only on the ungated clock pins (22,821 pins
before, 3,998 after), and those agree with the simulation to 5.2e-5.

The enable rates come from one RTL run of the workload on the release 1.1
RTL, used for both layouts. The gates of release 1.1 open on the load
conditions that release 1.0.1 used as load enables, computed the same way
(*Badgerhole-ACQ specification*, Clock gating), so the rates are the same
functions in both releases. Where the plan narrows a group to the cycles
whose value is used (the adder tree, the correlation, E2 to E5), the rate
is what the gate would have opened on release 1.0.1. The RTL run of the
first breakdown, made before the gates were added, printed the same counts
for every condition that both runs count (for example 352 carrier steps,
4,440 window steps and 7,680 bank selects in lane 0) and the same window.

The run was::

    make power-breakdown ACQ_BUILD=build/acq_v1.0.1 POWER_SIGNOFF=build/signoff/release POWER_DIR=...
    make power-breakdown ACQ_BUILD=<copy of build/acq> POWER_SIGNOFF=build/signoff/power_gated POWER_DIR=...

with a folder of its own for each. The RTL build and run take about a
minute, the timer under a minute and the grouping about 20 seconds.

Changes to the breakdown
------------------------

The groups of the first breakdown stay as they were, so the two layouts
compare row by row, and each new gate goes into the group of the registers
behind it. The sorter, the report and the top level now have groups too.
``tb/enable_counts.sv`` counts every gate enable of the plan: in the lane,
in the sorter (each lane list, the peak list, the noise sum and the merge
control's load), in the report (output and word select), and in every
broadcast stage (bound into the gated stage, by its path).

For every flip-flop of the lanes, the sorter, the report and the top level,
the script follows its clock pin back through the tree's buffers to a clock
gate or the clock port. The gate that it finds must be the one that the plan
puts in front of that register, or none on a layout that predates the plan.
Two columns follow from this:

- "Clocked" is the share of cycles in which the group's flip-flops see a
  clock edge in that layout (the gate's rate, or 1 on the free clock).
- "Enable" is the share of cycles in which the plan's gates open, over the
  flip-flops that the plan gates. For release 1.0.1 it is the rate of a mux
  group's load enable, or the rate at which the gate would have opened where
  the plan narrows a group.

Every counted gate's RTL rate is compared with the gate-level toggle rate of
its ``GCLK`` pin over its ``CLK`` pin in the sign-off's activity. All 460
counted gates of release 1.1 and the 48 lane gates of release 1.0.1 agree to
within 1e-4 of the cycles. The script stops on a register or gate name that
no group takes, on a register behind another gate than the plan's, and on a
gate whose rates differ by more than 0.001. Each of these was seen to stop
it once, on a renamed sorter register, on a plan table with the wiped
samples moved to the window's gate, and on a window count lowered by 140.
The memory clock relays (``clock_relay_``) of release 1.0.1 now count with
the clock tree.

Totals by class
---------------

Columns headed 1.0.1 give the release 1.0.1 layout (run 22), and columns
headed 1.1 the release 1.1 layout (run 23), in every table below.

=============  ===============  ===============  ===============  ===============
Class          This run, 1.0.1  This run, 1.1    Sign-off, 1.0.1  Sign-off, 1.1
               (run 22) (mW)    (run 23) (mW)    (run 22) (mW)    (run 23) (mW)
=============  ===============  ===============  ===============  ===============
Sequential     55.79            22.69            91.32            34.51
Macro          43.62            43.62            43.62            43.62
Clock          37.09            20.48            37.11            20.60
Combinational  13.50            10.34            13.55            10.38
Total          150.01           97.13            185.61           109.11
=============  ===============  ===============  ===============  ===============

The difference between the two timers falls from 35.60 mW to 11.98 mW. It
is still the flip-flops' clock pins (11.45 mW in ``sg13g2_sdfrbpq_1``,
0.38 mW in ``sg13g2_sdfrbpq_2``), which the sign-off counts twice in the
states that the Liberty names (*Badgerhole-ACQ runs*, power breakdown), and
fewer clock pins now toggle. The 464 clock gates add 0.12 mW more in the
sign-off than here.

Units
-----

=============================================  ========  ========  ========  ========  ==========  ==========
Unit                                           This run  This run  Sign-off  Sign-off  Flop clock  Flop clock
                                               1.0.1     1.1       1.0.1     1.1       pins 1.0.1  pins 1.1
                                               (mW)      (mW)      (mW)      (mW)      (mW)        (mW)
=============================================  ========  ========  ========  ========  ==========  ==========
Lanes, logic and banks                         91.18     73.21     110.30    82.40     27.40       11.69
Sample front end                               0.30      0.30      0.51      0.51      0.22        0.22
Code feed and code RAM                         0.27      0.27      0.46      0.46      0.24        0.24
Sorter and report                              10.92     0.80      21.17     1.35      10.61       0.56
Ring node                                      0.38      0.37      0.75      0.75      0.37        0.37
Configuration and sequencer                    0.89      0.89      1.76      1.75      0.89        0.88
Top level                                      6.72      1.04      11.29     1.65      5.56        0.56
Clock trees                                    36.94     18.90     36.94     18.90     0           0
Reset trees                                    0.00      0.00      0.00      0.00      0           0
Repair, hold and port buffers, antenna diodes  2.35      1.27      2.35      1.27      0           0
Scan (scan enable and chain buffers)           0.07      0.06      0.07      0.06      0           0
Total                                          150.01    97.13     185.61    109.11    45.29       14.52
=============================================  ========  ========  ========  ========  ==========  ==========

The clock trees halve although they have more cells (7,231 against 5,650), because
each gate drives a subtree that switches only when it opens. Given out by
the registers that each tree buffer clocks (an estimate), the trees take
14.58 mW for the lanes (22.66 before), 1.86 mW for the top level (4.11),
0.76 mW for the sorter and report (8.57) and 1.71 mW for the rest (1.59).
The repair buffers fall by half, mostly in the sorter and the top level,
whose nets now switch only when their registers load.

Lane register groups
--------------------

Each row sums the twelve lanes. The lanes draw 6.07 to 6.19 mW each with
the bank. "Used" is as in the first breakdown.

============================  =====  =============  ========  ========  ======  =====
Group                         Flops  Clocking, 1.1  Clocked   Clocked   Enable  Used
                              a                     1.0.1     1.1
                              lane
============================  =====  =============  ========  ========  ======  =====
Wiped samples                 528    gated          0.029     0.029     0.029   0.029
Adder tree                    129    gated          1         0.686     0.686   0.690
Correlation                   48     gated          1         0.515     0.515   0.690
Bank read register, E2        64     gated          1         0.343     0.343   0.343
Coherent sums, E3             104    gated          1         0.343     0.343   0.343
Magnitude and sums, E4        84     gated          1         0.343     0.343   0.343
Bank write data, E5           64     gated          1         0.343     0.343   0.343
Bank address and controls     30     gated, 3 free  1         0.512     0.458   0.458
Carrier NCO                   33     gated          1         0.029     0.029   0.029
Sample intake and block sums  44     gated, 3 free  1         0.094     0.028   0.028
Code window                   44     gated          0.372     0.372     0.372   0.372
Code words                    34     gated, 2 free  1         0.065     0.006   0.006
Code pointer and requests     39     gated, 2 free  1         0.107     0.059   0.059
Block phase                   32     gated, 1 free  1         0.032     0.001   0.001
Configuration                 48     gated, 2 free  0.042     0.042     0       0
Lane control                  23     every cycle    1         1         1       0.686
============================  =====  =============  ========  ========  ======  =====

"Free" counts a lane's flip-flops of the group that stay on the free clock
(the bank enables, the sample pipeline flags, the prefetch flags,
``ack_tag``, ``stale``, ``compared`` and the mode bits). On release 1.0.1
the groups other than the wiped samples, the code window and the
configuration were clocked on every cycle, with or without a load mux.

============================  ========  ========  ========  ========  ========  ========  ========  ========
Group                         This run  This run  Sign-off  Sign-off  Clock     Clock     Saving    Plan's
                              1.0.1     1.1       1.0.1     1.1       tree      tree      with      saving
                              (mW)      (mW)      (mW)      (mW)      1.0.1     1.1       tree      (mW)
                                                                      (mW)      (mW)      (mW)
============================  ========  ========  ========  ========  ========  ========  ========  ========
Wiped samples                 1.52      1.46      2.05      1.99      0.72      0.64      0.14      -
Adder tree                    14.04     12.79     17.24     15.36     3.74      3.28      2.34      3.5
Correlation                   3.82      2.74      5.01      3.61      1.20      0.92      1.68      2.0
Bank read register, E2        2.56      1.19      4.13      1.83      1.65      0.89      3.06      3.6
Coherent sums, E3             6.80      3.23      9.72      4.45      2.63      1.26      6.64      5.6
Magnitude and sums, E4        4.65      1.82      6.93      2.68      2.11      1.08      5.28      4.5
Bank write data, E5           3.35      1.26      4.90      1.89      1.63      0.88      3.76      3.3
Bank address and controls     1.69      1.35      2.33      1.76      0.77      0.76      0.58      0.7
Carrier NCO                   1.20      0.15      1.87      0.18      0.98      0.20      2.47      2.6
Sample intake and block sums  1.61      0.31      2.68      0.45      1.17      0.42      2.98      2.8
Code window                   0.85      0.84      1.20      1.19      1.27      1.02      0.26      -
Code words                    1.19      0.16      1.84      0.24      0.87      0.24      2.23      2.5
Code pointer and requests     1.56      0.47      2.53      0.61      1.02      0.49      2.45      1.8
Block phase                   1.10      0.09      1.94      0.13      0.87      0.20      2.48      2.4
Configuration                 0.13      0.13      0.20      0.20      0.50      0.34      0.16      -
Lane control                  1.51      1.63      2.12      2.24      0.60      1.01      -0.53     -
Banks (12 macros)             43.61     43.60     43.61     43.60     0.93      0.94      0         -
Lanes in all                  91.18     73.21     110.30    82.40     22.66     14.58     35.98     35.3
============================  ========  ========  ========  ========  ========  ========  ========  ========

A group's figure holds its registers, the logic in front of them and its
gates. "Saving with tree" is the sign-off's figure plus the group's share of
the clock tree, before less after. The plan's figure is the specification's
estimate, which takes the clock pins at the sign-off's weight and 70% of the
tree share. The lanes save 36.0 mW against 35.3 mW planned. E3 and E4 save
more than planned, because their registers' data pins and the logic after
them now switch only with their loads, which the plan did not count. The
adder tree and the correlation, whose gates open in most cycles, save less,
and the tree's own 6.3 mW of logic is unchanged.
Lane control gains 0.4 mW of tree share, since the free branches now clock
few registers beside it. That shift is a property of the estimate.

Sorter, report and top level
----------------------------

======================================  =====  =============  =======  ======  ========  ========  ========  ========  ========  ========
Group                                   Flops  Clocking, 1.1  Clocked  Enable  This run  This run  Sign-off  Sign-off  Clock     Clock
                                                              1.1                1.0.1     1.1       1.0.1     1.1       tree      tree
                                                                                 (mW)      (mW)      (mW)      (mW)      1.0.1     1.1
======================================  =====  =============  =======  ======  ========  ========  ========  ========  ========  ========
Sorter lane lists                       3,264  gated          0.051    0.051   9.24      0.59      17.94     1.05      7.38      0.56
Peak list                               304    gated          0.008    0.008   0.85      0.02      1.70      0.02      0.64      0.02
Noise sum                               176    gated, 3 free  0.102    0.086   0.60      0.16      1.08      0.22      0.37      0.12
Merge control                           9      enable mux     1        0.008   0.03      0.03      0.05      0.05      0.02      0.03
Report output                           67     gated, 1 free  0.017    0.002   0.19      0.01      0.37      0.01      0.15      0.02
Report word select                      20     gated          0.002    0.002   0.01      0.00      0.03      0.00      0.01      0.01
Sample stream stages                    96     gated          0.029    0.029   0.28      0.04      0.53      0.05      0.20      0.06
Code word stages                        168    gated          0.085    0.085   0.52      0.10      0.82      0.12      0.35      0.15
Configuration stages                    296    gated          0        0       0.85      0.03      1.68      0.03      0.62      0.09
Final sum stages                        990    gated          0.043    0.043   3.85      0.39      6.15      0.59      2.09      0.58
Code request stages                     270    gated          0.007    0.007   0.79      0.08      1.33      0.09      0.56      0.20
Free bits (valid, control, ready, sat)  121    every cycle    1        1       0.40      0.38      0.73      0.71      0.26      0.74
Reset synchronizers and flags           18     every cycle    1        1       0.03      0.03      0.06      0.06      0.02      0.04
======================================  =====  =============  =======  ======  ========  ========  ========  ========  ========  ========

Every one of these groups was clocked on every cycle in release 1.0.1. The
flop counts are those of release 1.1. Release 1.0.1 had 173 noise
registers (no ``noise_busy``) and five bits of binary index in place of the
20-bit one-hot word select, and its stages kept the valid bits in their top
bits, which count with the free bits in both layouts. The merge control's
enable is its load condition (``clear``, ``merge`` or draining), on the
free clock in both releases. The sorter and report save 27.6 mW with their
tree share, against 22.5 mW planned, and the top level 11.9 mW, against
10.4 mW. Each lane list is clocked in 608 of the 11,934 cycles, for its
lane's 512 final sums and the 96 cycles of the merge.

The gates' own power
--------------------

==================================  =====  =====  ========  ========  ========  ========
Unit                                Gates  Gates  This run  This run  Sign-off  Sign-off
                                    1.0.1  1.1    1.0.1     1.1       1.0.1     1.1
                                                  (mW)      (mW)      (mW)      (mW)
==================================  =====  =====  ========  ========  ========  ========
Lanes                               48     360    0.15      1.35      0.16      1.47
Sorter and report                   0      16     0         0.04      0         0.04
Top level (broadcast stages)        0      84     0         0.19      0         0.19
Sample front end and ring node      4      4      0.00      0.00      0.00      0.00
Total                               52     464    0.15      1.58      0.16      1.70
==================================  =====  =====  ========  ========  ========  ========

The 464 gates draw 1.43 mW more than the 52 of release 1.0.1 here and
1.54 mW more in the sign-off, against the 2.5 mW that the plan allowed. A
gate draws 2 to 6 uW. Its clock pin toggles on every cycle, and it draws
more when it opens often and drives a large subtree.

What limits further saving
--------------------------

Of the 109.1 mW in the sign-off, these remain:

- The banks take 43.6 mW, 40% of the block. The accumulation loop selects
  each bank in 64% of the cycles (*Badgerhole-ACQ specification*,
  Accumulation loop), and the figure rests on the SRAM Liberty views alone,
  so it is an estimate.
- The clock trees take 18.9 mW. The trunk and every branch down to the gates
  switch on every cycle, and the 464 gate clock pins and the 36 free
  registers of each lane hang on them. No gate is added for a whole lane,
  because every lane sweeps or streams throughout the window.
- The adder tree (15.4 mW in the sign-off, 12.8 mW here) and the
  correlation (3.6 mW) are clocked in the cycles whose result is used, and
  the tree's 6.3 mW of logic switches whenever the window or the I and Q
  halves change. Only operand isolation, which the plan left out, would
  reach it.
- E2 to E5 (10.9 mW together in the sign-off) now load only in the read and
  write slots, 34% of the cycles, which is the work itself.
- The lane control (2.2 mW), the top level's free bits (0.7 mW) and the
  gates themselves (1.7 mW) stay on the free clock.
- The sorter, the report and the broadcast stages are down to 3.0 mW in the
  sign-off together.

What was not measured
---------------------

- The release 1.1 figures rest on the sign-off's power check of that layout
  (run 23), not on a whole sign-off run.
- Both runs cover one workload search (91.8 us) at the typical corner in
  ``func``. Idle time between searches, the other bench runs and ``shift``
  were not measured, and glitch power is left out as in the sign-off.
- The gates of the sample front end (3) and the ring node (1) are not
  counted in the RTL run, since their units have no groups. Their power is
  in the tables.
- The clock tree's share by group and unit, and the share of logic across
  groups, are estimates by fanout, as in the first breakdown.
- The difference between the two timers was not settled by a third tool.
