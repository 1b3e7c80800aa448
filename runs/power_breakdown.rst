Power breakdown of the sustained workload
=========================================

Run 19 put the block at 184.0 mW on the sustained workload. Most of that
power goes into the twelve lanes. During a sweep each lane reads or writes
its bank on every cycle, runs its adder tree on every cycle (I and Q in
turn), and moves each hypothesis through the five-cycle accumulation loop
(*Badgerhole-ACQ specification*, Accumulation loop). The sorter, the
broadcast stages and the clock trees take most of the rest. This record
splits the power by unit, by register group inside a lane, by bank and by
class, and gives the enable rate of each large group. It is a starting
point for power recovery and changes nothing in the design.

Window and inputs
-----------------

The workload is the testbench's ``workload`` run, an 8-block GPS search with
every lane configured and ``pk_ready`` held high. The power window runs from
the run's ``search_start_ns`` to its ``search_end_ns``, 59,054 to 150,854 ns
(91.8 us, 11,934 core cycles). Every lane sweeps in 8,192 of those cycles,
one sweep of 1,024 cycles for each block.

Every figure below is from the release layout, that is, run 19's
``build/acq/6_final.odb`` and ``6_final.def`` built from commit ``efb9cae``.
The activity and the parasitics come from a new ``--only power`` run of the
sign-off on that layout, with its output in ``build/signoff/power_breakdown``.
That run gave ``power_mw=183.98`` (run 19 recorded 183.985). Its gate-level
simulation of the final netlist (``+verilator+seed+1``, the window above)
gives the toggle density and the share of time high of all 452,177 pins in
``activity/activity.tcl``. Its typical extraction is
``parasitics/typ_1p20V_25C.spef``.

``make power-breakdown`` runs ``flow/power_breakdown.tcl`` in the
place-and-route tool. The script reads the typical Liberty (the platform's
cells, and the PDK's views of the two SRAMs), the final database, the
functional constraints with propagated clocks, the SPEF and that activity.
It then writes the internal, switching and leakage power of each instance to
``build/power/instances.tsv``. Every pin with a driver has the simulated
activity. The 22,463 pins of the ungated clock network keep the timer's own
two edges a period, which differ from the simulated density by at most
5e-5. ``flow/power_breakdown.py`` groups the instances.

The layout is flat, so the breakdown groups by instance name. Registers, clock gates
and macros keep their RTL path (``g_column[1].g_lane[4].u_lane.e3_n[7]``), and
the cells added by the layout carry their step's prefix (``clkbuf_``,
``reset_u_``, ``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``hold``,
``input``, ``output``, ``ANTENNA_``). Synthesized logic has no path in its
name (``_075103_``). Each such cell is given to the registers, macros and
ports that it feeds, in equal shares for each load pin, through any
further logic. A cell that feeds none of them is given to its drivers in the
same way. A scan pin (``SCD``, ``SCE``) counts as scan and a ``RESET_B`` pin
as the reset tree. A repair or hold buffer whose loads are all scan pins
counts as scan.

Reconciliation with the sign-off
--------------------------------

===============  ==========  ===========  ==========
Class            This run    Sign-off     Difference
===============  ==========  ===========  ==========
Sequential       55.69 mW    91.17 mW     35.48 mW
Macro            43.62 mW    43.62 mW     0.00 mW
Clock            35.71 mW    35.72 mW     0.01 mW
Combinational    13.42 mW    13.47 mW     0.05 mW
Total            148.43 mW   183.98 mW    35.55 mW
===============  ==========  ===========  ==========

The class of an instance is taken as the timers take it. Macros come first,
then the cells that drive a clock (tree buffers and clock gates), then
registers, and the rest is combinational. The instances add up to the
tool's own groups to 0.01 mW::

    Group                  Internal  Switching    Leakage      Total
    Sequential           5.2422e-02 3.2456e-03 1.7171e-05 5.5685e-02  37.5%
    Combinational        4.2454e-03 9.1631e-03 1.0913e-05 1.3419e-02   9.0%
    Clock                1.6126e-02 1.9582e-02 2.2923e-06 3.5710e-02  24.1%
    Macro                4.3594e-02 2.0111e-05 4.8019e-06 4.3619e-02  29.4%

The breakdown reads the same activity, parasitics and Liberty, so the macros, the clock
trees and the logic agree with the sign-off to 0.05 mW. Of the difference of
35.55 mW, 35.48 mW lies in the flip-flops (34.37 mW in ``sg13g2_sdfrbpq_1``,
1.11 mW in ``sg13g2_sdfrbpq_2``). The two timers weigh the flip-flop's clock pin
differently. The kit's Liberty gives the ``CLK`` pin of these cells seven
internal power tables, each under a state condition (``when``), and one
table without a condition. The place-and-route tool takes that table for
the states that no condition names, which is how this breakdown reads Liberty. The timer
of the sign-off's power check adds it at full weight on top of the state
tables, so it counts the clock pin a second time in every state that a
condition names. No third tool was run to settle which reading is right. Take the sorter register
``u_sorter.triple_sum[3][6]``, which is clocked on every cycle. It draws
3.17 uW here and 5.94 uW in the sign-off. With its clock pin held still it
draws 0.33 uW here, so 2.83 uW is its clock pin, and the sign-off's extra
2.77 uW is that pin again. Over all 24,618 flip-flops the clock pins take
45.22 mW here. The sign-off adds 35.48 mW, which is less, because the states
with ``D`` unlike ``Q`` have no condition, and there both timers take the
default table once.

The tables below give this run's figures, with the sign-off's figure
grouped the same way where it helps. The sign-off's 184.0 mW stays the
figure of record. By this breakdown's reading of Liberty the block draws about 148 mW on
this workload.

Units
-----

=============================================  =======  ========  =========  ========  ======  ===========  ========
Unit                                           Cells    Internal  Switching  Total     Share   Flop clock   Sign-off
                                                        (mW)      (mW)       (mW)              pins (mW)    (mW)
=============================================  =======  ========  =========  ========  ======  ===========  ========
Lanes, logic and banks                         65,181   81.59     9.37       90.99     61.3%   27.36        110.08
Sample front end                               2,626    0.27      0.03       0.30      0.2%    0.22         0.50
Code feed and code RAM                         423      0.26      0.00       0.27      0.2%    0.24         0.46
Sorter and report                              21,675   10.69     0.20       10.89     7.3%    10.59        21.14
Ring node                                      4,390    0.38      0.00       0.38      0.3%    0.38         0.75
Configuration and sequencer                    1,778    0.88      0.00       0.89      0.6%    0.88         1.75
Top level                                      1,987    6.01      0.68       6.69      4.5%    5.55         11.26
Clock trees                                    5,470    15.99     19.56      35.56     24.0%   0            35.56
Reset trees                                    3,569    0.00      0.00       0.00      0.0%    0            0.00
Repair, hold and port buffers, antenna diodes  8,290    0.30      2.10       2.40      1.6%    0            2.40
Scan (scan enable and chain buffers)           4,892    0.01      0.06       0.07      0.0%    0            0.07
Total                                          120,281  116.39    32.01      148.43    100%    45.22        183.98
=============================================  =======  ========  =========  ========  ======  ===========  ========

The top level holds the broadcast stages, the reset synchronizers and the
reset flags. Leakage is 0.04 mW in all and is left out of the table. Cells
are counted in shares where logic serves several units, and the 213,006 fill
cells, which draw no power, are not counted. The clock gates sit in their units
(the lanes have 48, the sample front end 3 and the ring node 1). The reset
trees do not switch inside the window. Of the 2.40 mW in repair buffers,
1.27 mW serves the lanes, 0.62 mW the sorter and 0.44 mW the broadcast
stages. Most of the 4,892 scan cells are the buffers of the scan enable
tree, which repair built and which do not switch in ``func``. The rest link
one register's ``Q`` to the next one's ``SCD``.

Given out by the registers that each tree buffer clocks (by fanout, an
estimate), the clock trees' 35.56 mW go 21.72 mW to the lanes, 8.24 mW to
the sorter and report, 3.98 mW to the top level and 1.61 mW to the rest.
Flip-flop clock pins (45.22 mW) and the clock trees (35.56 mW) together
make 54% of the block's power.

Lane register groups
--------------------

Each row sums the twelve lanes. "Registers and logic" is the flip-flops of
the group with the logic in front of them and its clock gate, and "Clock
pins" is the part of the flip-flops' own power that their clock pins draw.
"Clock tree" is the group's share of the tree (an estimate, not in the
total). "Load" is the share of core cycles in which the group's load
enable is asserted. A group with no enable loads on every cycle (1), and
"Used" then gives the share of cycles in which the loaded value is used
(during the sweep for the adder tree, and on the one cycle in two that
carries a bank read for E2 to E4).

=============================  =====  ===========  ======  ======  ============  ==========  ==========  ========
Group                          Flops  Clocking     Load    Used    Registers     Clock       Clock       Sign-off
                               a                                   and logic     pins (mW)   tree (mW)   (mW)
                               lane                                (mW)
=============================  =====  ===========  ======  ======  ============  ==========  ==========  ========
Wiped samples                  528    gated        0.029   0.029   1.52          0.65        0.74        2.05
Adder tree                     129    every cycle  1       0.690   13.95         4.89        3.47        17.15
Correlation                    48     every cycle  1       0.690   3.82          1.90        1.19        5.01
Bank read register, E2         64     every cycle  1       0.343   2.55          2.20        1.67        4.11
Coherent sums, E3              104    every cycle  1       0.343   6.77          3.75        2.55        9.70
Magnitude and sums, E4         84     every cycle  1       0.343   4.62          3.01        2.05        6.89
Bank write data, E5            64     enable mux   0.343   0.343   3.36          2.20        1.61        4.91
Bank address and controls      30     enable mux   0.686   0.686   1.69          1.09        0.75        2.33
Carrier NCO                    33     enable mux   0.029   0.029   1.19          1.12        0.90        1.86
Sample intake and block sums   44     enable mux   0.030   0.030   1.60          1.48        1.12        2.68
Code window                    44     gated        0.372   0.372   0.84          0.58        1.30        1.19
Code words                     34     enable mux   0.013   0.013   1.19          1.15        0.86        1.83
Code pointer and requests      39     enable mux   0.373   0.373   1.56          1.33        1.00        2.53
Block phase                    32     enable mux   0.001   0.001   1.10          1.08        0.83        1.94
Configuration                  48     gated        0       0       0.13          0.07        0.43        0.20
Lane control                   23     every cycle  1       0.686   1.50          0.88        0.59        2.10
Banks (12 macros)              -      -            -       -       43.60         -           0.66        43.61
Lanes in all                   1,348                               90.99         27.36       21.72       110.08
=============================  =====  ===========  ======  ======  ============  ==========  ==========  ========

The groups hold these registers of ``acq_lane``, and the clock gates named
after them:

=============================  ==========================================================================
Group                          Registers
=============================  ==========================================================================
Wiped samples                  ``wiped_i``, ``wiped_q``
Adder tree                     ``group_sum``, ``part_sum``, ``negative_sum``
Correlation                    ``corr``, ``corr_negated``, ``corr_held``, ``corr_negated_held``
Bank read register, E2         ``word_read``
Coherent sums, E3              ``e3_i``, ``e3_q``, ``e3_abs_i``, ``e3_abs_q``, ``e3_n``
Magnitude and sums, E4         ``e4_i``, ``e4_q``, ``e4_magnitude``, ``e4_n``
Bank write data, E5            ``bank_din``
Bank address and controls      ``bank_addr``, ``bank_men``, ``bank_ren``, ``bank_wen``, ``read_hyp``, ``write_hyp``
Carrier NCO                    ``carrier_low``, ``carrier_high``, ``carrier_carry``
Sample intake and block sums   ``s1_*``, ``s2_valid``, ``sample_count``, ``block_sum_i/q``, the block flags
Code window                    ``window``
Code words                     ``word_now``, ``word_next``, ``now_valid``, ``next_valid``
Code pointer and requests      ``chip``, ``sub``, ``fill_count``, ``fetch_addr``, ``rq_addr``, the tags
Block phase                    ``block_phase``, ``phase_excess``, ``compared``
Configuration                  ``freq``, ``start_phase``, ``beidou``, ``galileo``
Lane control                   ``state``, ``sweep_count``, ``stage_valid``, ``ready``, ``sat``, ``nc_valid``
=============================  ==========================================================================

"Enable mux" groups have a load enable that synthesis built as a mux in
front of the flip-flop, so they are clocked on every cycle whatever the
enable. The lanes draw 7.53 to 7.65 mW each, bank included. The enable rates
are the same in every lane to three places, because every lane runs the
same code and block schedule at its own Doppler bin. The code pointer rate
counts the steps of the window during the fill and the sweep, and the two
request registers alone load in 0.8% of cycles. Neither configuration gate
opens in the window, since the configuration is written before the search
starts.

Banks
-----

============================  ========  =======  ======  =====  =======================
Macro                         Power     Chip     Read    Write  Gate-level share high
                              (mW)      select                  (``A_MEN``, ``A_REN``,
                                                                ``A_WEN``)
============================  ========  =======  ======  =====  =======================
Each lane's bank (12, equal)  3.63      0.644    0.300   0.343  0.644, 0.300, 0.343
Code RAM                      0.02      -        -       -      0.085, 0.085, 0.000
============================  ========  =======  ======  =====  =======================

The bank is written on every other cycle of the sweep (4,096 of 11,934
cycles) and read as often, except in the first block of the search, whose
reads are suppressed (3,584 reads). The banks' power is internal power at
their clock and input pins from the SRAM Liberty views. It is 29% of the
block and the same for every lane.

Enable rates
------------

The rates come from an RTL run of the same workload, not from the
sign-off's gate-level counts. Those give the time high of every net, but the
enables of the mux groups are merged into logic in the netlist and have no
net of their own. ``tb/enable_counts.sv`` is bound into every lane in a
build of its own (``build/power/rtl``), and the sign-off's bench is left as
it is, with its twelve runs. The monitor counts, at every rising core clock
edge within the window, the cycles in which each group's load condition and
each bank pin is high. The window's bounds are taken from the sign-off's
activity run. The RTL run with the same seed printed the same figures
(``search_start_ns 59054``, ``search_end_ns 150854``,
``report_latency_cycles 1226``), and the script stops if they differ. The
bank rates agree to three places with the gate-level share of time high of
the twelve macros' ``A_MEN``, ``A_REN`` and ``A_WEN`` pins in the sign-off's
activity.

Where to start a power recovery
-------------------------------

The banks (43.6 mW) are set by the access pattern that the accumulation
loop needs. Clocking is the largest part that can be recovered: the
flip-flop clock pins and the clock trees take 80.8 mW of the 148.4 mW.

- The lane pipeline that loads on every cycle (adder tree, correlation, E2,
  E3 and E4, 429 flip-flops a lane) takes 31.7 mW with its logic, and another
  10.9 mW of clock tree. E2 to E4 carry a used value on only 34% of cycles,
  and the adder tree and the correlation on 69%. Gating E2 to E5 with the
  read and write slots (``stage_valid``) and the adder tree with the sweep
  would remove about two thirds of the clock pin power of E2 to E5 (11.2 mW
  of pins now) and the data switching of the unused cycles.
- Four groups with rare enables are clocked on every cycle: the carrier NCO
  (2.9%), the sample intake and block sums (3.0%), the code words (1.3%) and
  the block phase (0.1%). They take 5.1 mW, of which 4.8 mW is clock pins,
  and 3.7 mW of clock tree. The wiped-sample register, which is gated, shows
  what gating gives: 0.24 uW a flip-flop against 2.9 uW in the block phase.
- The sorter and report (10.9 mW, 10.6 mW of it clock pins, and 8.2 mW of
  clock tree) hardly switch their data. The sorter takes values only in the
  final block and the merge, so gating its lists is the largest single step
  outside the lanes.
- The broadcast stages of the top level (6.7 mW, 5.6 mW of it clock pins,
  and 4.0 mW of clock tree) load on every cycle.

These savings are estimates from this breakdown. No change was tried.

What was not measured
---------------------

- The power is that of one run (the workload search, 91.8 us) at the typical
  corner in ``func``. Idle time between searches, the other bench runs and
  ``shift`` were not measured.
- The activity comes from a simulation without cell delays, so glitch power
  is left out, as in the sign-off.
- The SRAMs' power comes from their Liberty views alone, so the bank and
  code RAM figures are estimates.
- Logic is shared out to units and groups by the loads that it feeds. This
  is the breakdown's convention, not a measurement. Across the unit and group borders it
  moves at most the 13.4 mW of combinational power. The clock tree's share by
  group is an estimate of the same kind and is not in the group totals.
- The enable rates of the sorter, the report, the broadcast stages, the front
  end and the ring node were not counted. The sorter's enable is inferred
  from its function only.
- The difference to the sign-off is explained by one register checked by
  hand and the split by cell. The Liberty tables of the other cells were not
  checked one by one.

To run it again, after the sign-off's power check on the same layout::

    nice -n 5 signoff run signoff/acq.toml --only power -j 3 --out build/signoff/power_breakdown
    nice -n 5 make power-breakdown

The tables are written to ``build/power/breakdown.rst``. The RTL build takes
about four minutes and the rest under a minute.
