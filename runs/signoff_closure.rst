Sign-off at closure and release 1.0
===================================

The locked limits changed for closure: the cell ceiling is 200,000 (the
planned size was corrected to about 99,000 at 12 lanes), and a goal holds
the die to at most 6,713,000 um2, the frozen outline's die. Run 19 is the
whole sign-off of the layout of runs 14 to 18 (``reset_tree.rst``) under
those limits.

Run 19
------

The first attempt in the working tree stopped at once in ``rtl``,
``structure``, ``equiv`` and ``crossings``: the memory clock tap and its
output net had the same name, and the netlist reader refused the second.
The net was renamed. The second attempt was killed by the kernel for lack of
memory after 30 minutes, while a CI trial and a run of the kit's extra DRC
rules shared the machine with it, and wrote no verdict.

Run 19 is then ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``efb9cae``, which rebuilt the block and ran the whole
sign-off with ``--record``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        17 of 17 items passed, 47 s
    PASS  placement    3 of 3 items passed, 92 s
    PASS  structure    6 of 6 items passed, 144 s
    PASS  antenna      1 of 1 items passed, 259 s
    PASS  grid         7 of 7 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  macros       11 of 11 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 468 s
    PASS  crossings    14 of 14 items passed, 477 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   19 of 19 items passed, 613 s
    PASS  corners      12 of 12 items passed, 681 s
    PASS  slack        39 of 39 items passed, 684 s
    PASS  exceptions   3 of 3 items passed, 1038 s
    PASS  clocks       22 of 22 items passed, 1040 s
    PASS  constrained  19 of 19 items passed, 1042 s
    PASS  sdc          24 of 24 items passed, 1042 s
    PASS  gatesim      24 of 24 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  rtl          6 of 6 items passed, 1435 s
    PASS  power        5 of 5 items passed, 1525 s
    PASS  routing      6 of 6 items passed, 1717 s
    PASS  ir           2 of 2 items passed, 2473 s
    PASS  lvs          11 of 11 items passed, 2670 s
    PASS  drc          3 of 3 items passed, 2787 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own checks ran after it. The first lines of the floorplan
check on the release layout::

    PASS outline: die 4825.44 x 1391.04 um, 3.47:1 with the long edges north and south
    PASS lanes: 12 banks in 4 columns of three rows, 1 code RAM
    PASS utilization: 61.9% of the core (scan cells 2268811 um2, macros 1829356 um2)
    PASS columns: west end 260.16, pitch 978.24, gaps 193.76, east end 830.72 um
    PASS bank 0: R0 at 267.84 1192.14, planned R0 in the north row of column 0
    PASS bank 1: MX at 267.84 7.56, planned MX in the south row of column 0
    PASS bank 2: MX at 267.84 601.02, planned MX in the middle row of column 0
    PASS bank 3: R0 at 1246.08 1192.14, planned R0 in the north row of column 1
    PASS bank 4: MX at 1246.08 7.56, planned MX in the south row of column 1
    PASS bank 5: R0 at 1246.08 601.02, planned R0 in the middle row of column 1
    PASS bank 6: R0 at 2224.32 1192.14, planned R0 in the north row of column 2
    PASS bank 7: MX at 2224.32 7.56, planned MX in the south row of column 2
    PASS bank 8: MX at 2224.32 601.02, planned MX in the middle row of column 2
    PASS bank 9: R0 at 3202.56 1192.14, planned R0 in the north row of column 3
    PASS bank 10: MX at 3202.56 7.56, planned MX in the south row of column 3
    PASS bank 11: R0 at 3202.56 601.02, planned R0 in the middle row of column 3
    PASS code RAM: MX at 7.68 7.56, planned MX in the west end at the south row's height
    PASS keep-out g_column\[0\].g_lane\[0\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[0\].g_lane\[1\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[0\].g_lane\[2\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[1\].g_lane\[3\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[1\].g_lane\[4\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[1\].g_lane\[5\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[2\].g_lane\[6\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[2\].g_lane\[7\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[2\].g_lane\[8\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[3\].g_lane\[10\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[3\].g_lane\[11\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out g_column\[3\].g_lane\[9\].u_lane.u_bank.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS keep-out u_code_feed.u_code_ram.u_sram: blockage present, 0 rows and 0 cells within 20.0 x 10.0 um
    PASS pins: 85 signal pins by interface
    PASS scan cells: 24618 scan registers, 0 registers without scan
    PASS synchronizers: 30 registers in 11 synchronizers, 17 first stages

The scan flush check must fail on its failing input, a copy of the netlist
in which register 1000 of chain 3 is left out of its chain
(``make scan-flush-test``). The lines below are from that bad copy, not from
the release netlist, and the target passed because the check failed on
chain 3 alone, one cycle short of its length::

    ERROR chain 3 bit 0: sent 1, scan_out 0 3791 cycles later
    ERROR chain 3 bit 3: sent 0, scan_out 1 3791 cycles later
    ERROR chain 3 bit 4: sent 1, scan_out 0 3791 cycles later
    ERROR chain 3 bit 8: sent 0, scan_out 1 3791 cycles later
    ERROR chain 3 bit 12: sent 1, scan_out 0 3791 cycles later

================================================  ==============  ============
Figure (sign-off, run 19)                         Limit           Measured
================================================  ==============  ============
Setup slack, ``func``, slow corner                0 ns            +0.649 ns
Setup slack, ``shift``, slow corner               0 ns            +1.905 ns
Hold slack, worst of both modes and corners       0 ns            +0.086 ns
Hold slack, slow corner                           0 ns            +0.185 ns
Clock skew, ``clk``                               none            0.206 ns
Skew at port registers                            per check       0.047 ns
Clock slew at registers, typical                  150 ps          68 ps
Router violations, DRC markers                    0               0, 0
Power, sustained workload                         none            184.0 mW
Static IR drop, each rail                         2% (goal)       0.07%
Coverage, lines and branches                      90%             98.7%, 98.9%
Mutants caught, all and control                   85%, 70%        93%, 90%
Cells synthesized, placed                         200,000         98,917, 120,269
Die area                                          6,713,000 um2   6,712,380 um2
Utilization, cells and macros over the core       none            65.0%
================================================  ==============  ============

The project's own checks in the same ``make signoff``:

=========================  ==================  =============================
Check                      Limit               Measured
=========================  ==================  =============================
Cell audit, netlist, GDS   0 off the list      0, 0
Hold cells                 2% of cell area     0.040% (137 cells)
Hold cells on SRAM inputs  1% of cell area     0.000% (none)
Outline aspect             3.5 +/- 0.1         3.496
Clock skew                 0.35 ns             0.206 (clk), 0.037 (smp_clk),
                                               0.035 (ring_clk)
Memory lead, slow corner   0.8 to 1.4 ns       0.926 to 1.178 ns
Memory lead, fast corner   0.3 ns at least     0.378 ns at least
Scan shift, every chain    every bit           8 chains, 24,618 bits
Final netlist equals RTL   proof               equivalent
Hand-off views             own check           23 of 23 items
=========================  ==================  =============================

Worst paths
-----------

``flow/worst_paths.py`` lists the ten worst setup and recovery paths of
``func`` at the slow corner and the ten worst hold and removal paths at the
fast corner, from the sign-off's own timing tables of run 19, each with its
class, and then the worst path of every class::

    Setup and recovery, mode func, corner slow_1p08V_125C

     slack ns  class                       endpoint                                                          startpoint
        0.649  east-end sorter or report   u_report.staged[6]$_DFFE_PP0P_/D                                  u_report.index[1]$_DFFE_PP0P_/Q
        0.659  east-end sorter or report   u_sorter.list_value[11][6][13]$_DFFE_PP0P_/D                      g_lane_path[11].g_east[0].u_result_stage.q[10]$_DFF_PP0_/Q
        0.661  east-end sorter or report   u_sorter.triple_sum[1][2]$_DFF_PP0_/D                             g_lane_path[5].g_east[2].u_result_stage.q[33]$_DFF_PP0_/Q
        0.665  east-end sorter or report   u_sorter.list_value[11][5][12]$_DFFE_PP0P_/D                      g_lane_path[11].g_east[0].u_result_stage.q[10]$_DFF_PP0_/Q
        0.665  east-end sorter or report   u_sorter.list_value[11][6][12]$_DFFE_PP0P_/D                      g_lane_path[11].g_east[0].u_result_stage.q[10]$_DFF_PP0_/Q
        0.669  east-end sorter or report   u_sorter.list_hyp[3][6][4]$_DFFE_PP0P_/D                          u_sorter.list_value[3][5][1]$_DFFE_PP0P_/Q
        0.672  east-end sorter or report   u_sorter.list_value[11][6][8]$_DFFE_PP0P_/D                       g_lane_path[11].g_east[0].u_result_stage.q[10]$_DFF_PP0_/Q
        0.674  east-end sorter or report   u_sorter.list_value[3][5][7]$_DFFE_PP0P_/D                        u_sorter.list_value[3][5][1]$_DFFE_PP0P_/Q
        0.676  east-end sorter or report   u_sorter.list_value[11][5][3]$_DFFE_PP0P_/D                       g_lane_path[11].g_east[0].u_result_stage.q[10]$_DFF_PP0_/Q
        0.682  east-end sorter or report   u_sorter.list_value[11][6][11]$_DFFE_PP0P_/D                      g_lane_path[11].g_east[0].u_result_stage.q[10]$_DFF_PP0_/Q

    Worst of each class
        0.649  east-end sorter or report   u_report.staged[6]$_DFFE_PP0P_/D                                  u_report.index[1]$_DFFE_PP0P_/Q
        0.889  lane and band logic         g_column[1].g_lane[5].u_lane.e4_magnitude[19]$_DFF_PP0_/D         g_column[1].g_lane[5].u_lane.e3_abs_i[0]$_DFF_PP0_/Q
        1.116  port budget                 u_report.index[3]$_DFFE_PP0P_/D                                   pk_ready
        1.149  bank read                   g_column[0].g_lane[0].u_lane.word_read[53]$_DFF_PP0_/D            g_column[0].g_lane[0].u_lane.u_bank.u_sram/A_DOUT[53]
        1.736  scan shift                  g_column[0].g_lane[0].u_lane.corr[8]$_DFF_PP0_/SCD                scan_in[1]
        1.905  reset recovery              u_ring_smp_flag.captured$_DFF_PN1_/RESET_B                        smp_rst_n
        2.029  sample front end            u_smp_front.copy[8]$_DFF_PP0_/D                                   u_core_smp_flag.flag$_DFF_PP1_/Q
        2.086  code RAM read               u_code_feed.cd_word[1]$_DFF_PP0_/D                                u_code_feed.u_code_ram.u_sram/A_DOUT[1]
        3.773  crossing bound              u_cfg.cfg_data[5]$_DFFE_PP0P_/D                                   u_ring_node.cfg_freq[357]$_DFFE_PP0P_/Q
        5.117  SRAM input setup            u_code_feed.u_code_ram.u_sram/A_WEN                               u_code_feed.ram_wen$_DFF_PP0_/Q
       28.680  ring node                   u_ring_node.cfg_freq[137]$_DFFE_PP0P_/D                           u_ring_node.in_symbol[2]$_DFF_PP0_/Q

    Hold and removal, mode func, corner fast_1p32V_m40C

     slack ns  class                       endpoint                                                          startpoint
        0.086  scan shift                  g_column[0].g_lane[1].u_lane.wiped_i[54]$_DFF_PP0_/SCD            g_column[0].g_lane[1].u_lane.group_sum[2][4]$_DFF_PP0_/Q
        0.087  scan shift                  g_column[0].g_lane[1].u_lane.wiped_i[60]$_DFF_PP0_/SCD            g_column[0].g_lane[1].u_lane.group_sum[2][3]$_DFF_PP0_/Q
        0.087  scan shift                  g_column[2].g_lane[7].u_lane.word_now[11]$_DFFE_PP0P_/SCD         g_column[2].g_lane[7].u_lane.word_next[12]$_DFFE_PP0P_/Q
        0.087  scan shift                  g_column[1].g_lane[5].u_lane.e3_q[14]$_DFF_PP0_/SCD               g_column[1].g_lane[5].u_lane.e4_q[6]$_DFF_PP0_/Q
        0.089  scan shift                  g_column[2].g_lane[7].u_lane.word_now[15]$_DFFE_PP0P_/SCD         g_column[2].g_lane[7].u_lane.word_now[1]$_DFFE_PP0P_/Q
        0.090  scan shift                  g_column[1].g_lane[5].u_lane.bank_din[31]$_DFFE_PP0P_/SCD         g_column[1].g_lane[5].u_lane.e4_q[7]$_DFF_PP0_/Q
        0.090  scan shift                  g_column[0].g_lane[1].u_lane.wiped_q[259]$_DFF_PP0_/SCD           g_column[0].g_lane[1].u_lane.group_sum[2][0]$_DFF_PP0_/Q
        0.092  SRAM input hold             g_column[3].g_lane[9].u_lane.u_bank.u_sram/A_DIN[21]              g_column[3].g_lane[9].u_lane.bank_din[21]$_DFFE_PP0P_/Q
        0.092  SRAM input hold             g_column[3].g_lane[10].u_lane.u_bank.u_sram/A_DIN[54]             g_column[3].g_lane[10].u_lane.bank_din[54]$_DFFE_PP0P_/Q
        0.093  SRAM input hold             g_column[3].g_lane[10].u_lane.u_bank.u_sram/A_DIN[56]             g_column[3].g_lane[10].u_lane.bank_din[56]$_DFFE_PP0P_/Q

    Worst of each class
        0.086  scan shift                  g_column[0].g_lane[1].u_lane.wiped_i[54]$_DFF_PP0_/SCD            g_column[0].g_lane[1].u_lane.group_sum[2][4]$_DFF_PP0_/Q
        0.092  SRAM input hold             g_column[3].g_lane[9].u_lane.u_bank.u_sram/A_DIN[21]              g_column[3].g_lane[9].u_lane.bank_din[21]$_DFFE_PP0P_/Q
        0.100  lane and band logic         g_column[1].g_lane[4].u_lane.e4_n[22]$_DFF_PP0_/D                 g_column[1].g_lane[4].u_lane.e3_n[22]$_DFF_PP0_/Q
        0.107  port budget                 u_smp_front.buffer_0[345]$_DFF_PP0_/D                             smp_q[1]
        0.173  ring node                   u_ring_node.u_core_sync.q[1]$_DFF_PP0_/D                          u_ring_node.u_core_sync.first_stage[1]$_DFF_PP0_/Q
        0.174  sample front end            u_smp_front.buffer_1[40]$_DFF_PP0_/D                              u_smp_front.buffer_1[48]$_DFF_PP0_/Q
        0.176  east-end sorter or report   u_cfg.u_request_sync.q$_DFF_PP0_/D                                u_cfg.u_request_sync.first_stage$_DFF_PP0_/Q
        0.648  reset removal               u_smp_front.buffer_1[75]$_DFF_PP0_/RESET_B                        u_smp_reset.second_stage$_DFF_PN0_/Q
        1.407  code RAM read               u_code_feed.cd_word[13]$_DFF_PP0_/D                               u_code_feed.u_code_ram.u_sram/A_DOUT[13]
        1.675  bank read                   g_column[0].g_lane[2].u_lane.word_read[32]$_DFF_PP0_/D            g_column[0].g_lane[2].u_lane.u_bank.u_sram/A_DOUT[32]

What bounds each class, from the paths above:

=========================  ==========  ===============================================================
Class                      Worst (ns)  Bound
=========================  ==========  ===============================================================
East-end sorter or report  +0.649      the report's word select (five index bits to one of 20 words)
                                       and the sorter's compare and insert of a new sum into a lane's
                                       list, each in one cycle, fed from the last east-going result
                                       stage about 0.3 mm away
Lane and band logic        +0.889      the magnitude step (alpha max plus beta min) of the lane loop
Port budget                +1.116      ``pk_ready``'s 3.5 ns input delay into the report index
Bank read                  +1.149      the bank's clock-to-output (6.4 to 6.7 ns at the slow corner),
                                       paid for by the 1.1 ns memory lead
Scan shift                 +1.736      ``scan_in``'s port budget in ``func`` (40% of the period)
Reset recovery             +1.905      ``smp_rst_n`` into the flags of the other domains, bounded at
                                       one core period; the core reset tree itself has about +2.9
Crossing bound             +3.773      the one-period bound on the configuration copy
SRAM input setup           +5.117      the code RAM's write enable; the lead costs this side 1.1 ns
=========================  ==========  ===============================================================

No setup class sits at the edge. The sorter and report paths are the worst,
at 8% of the period, and they are the ones that the east end's length and
the sorter's logic set.

Hold is +0.086 ns at the fast corner, on a scan shift path from one lane
register's Q to the next register's scan input in the same chain. That
slack rests on the clock skew between neighbours in a chain (chains are
stitched by place, so neighbours mostly share a leaf), on the registers'
clock-to-output, on the 0.05 ns hold uncertainty, and on the extraction: the
flow's ECO now reads the same minimum-RC parasitics as the sign-off, so the
padding that hold repair adds is not undone by a different reading. The SRAM
inputs follow at +0.092 ns with no hold cell at all: the memories' clocks
lead their registers by at least 0.378 ns at the fast corner, which with the
register's clock-to-output covers the 0.37 ns DIN hold. Run 13's +0.018 ns
was an SRAM input padded to the flow's margin, and that class is now set by
the clock plan rather than by the margin. Hold cells fell from 0.635% to
0.040% of the cell area.

Reset trees on the sign-off's parasitics
----------------------------------------

``make reset-report`` on run 19's layout and its sign-off SPEF files, each
corner and mode in a session of its own. In ``shift`` the raw resets drive
the clears through the test-mode select and are bounded at one core period
with no hold check, so there is no removal figure::

    Reset trees, corner slow, constraints acq_func.sdc, parasitics slow_1p08V_125C.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     1.360     2.200    0.841     2.887     3.040
    u_smp_reset        793      4      4     0.720     1.091    0.371    56.599     1.730
    u_ring_reset      1076      4      5     0.744     1.178    0.434    35.404     2.450
    Reset trees, corner slow, constraints acq_shift.sdc, parasitics slow_1p08V_125C.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     1.359     2.200    0.841     3.441      none
    u_smp_reset        793      4      4     0.719     1.091    0.371     5.508      none
    u_ring_reset      1076      4      5     0.744     1.178    0.434     4.503      none
    Reset trees, corner fast, constraints acq_func.sdc, parasitics fast_1p32V_m40C.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     0.553     0.961    0.408     5.563     1.161
    u_smp_reset        793      4      4     0.277     0.433    0.156    58.214     0.648
    u_ring_reset      1076      4      5     0.335     0.551    0.217    37.378     0.958
    Reset trees, corner fast, constraints acq_shift.sdc, parasitics fast_1p32V_m40C.spef
    unit            clears  depth        insertion             spread  recovery   removal
                              min    max    min ns    max ns       ns  slack ns  slack ns
    u_core_reset     22739      5     10     0.553     0.961    0.408     5.922      none
    u_smp_reset        793      4      4     0.278     0.434    0.156     6.840      none
    u_ring_reset      1076      4      5     0.335     0.552    0.217     6.361      none

The core reset's clears all lie 5 to 10 buffers from the select mux (5 levels
of groups of eight and up to 5 repeaters), against 4 to 35 before, and the
recovery margin is +2.89 ns in ``func`` and +3.44 ns in ``shift`` at the slow
corner, with +1.16 ns of removal margin at the fast corner. Run 13's
layout read +1.33 ns with the flow's extraction of that time.

The kit's extra DRC rules
-------------------------

The sign-off configuration leaves the extra rules out, as a release does
above 10,000 cells. ``signoff/acq_extra_rules.toml`` holds the same files and
macros with ``extra_rules = true``, so that ``signoff run
signoff/acq_extra_rules.toml --only drc -D layout=FOLDER`` checks a copy of
a layout without touching the release configuration. On run 13's layout,
rebuilt (``--out build/signoff/extra_rules_trial``):

=============================================  ============  ==========
Deck                                           Markers       Time (s)
=============================================  ============  ==========
Main rules, front end, back end, wells         0             2,005
Extra: LU.a                                    0             1,687
Extra: LU.d                                    0             4,059
Extra: LU.d1                                   0             3,839
Extra: LU.c, LU.c1                             0             10,158
Extra: 88 rules of the fifth deck              0             2,108
Extra: 179 rules (NW, pSD, CntB, Seal, Pad,    not finished  over 10,800
MIM, devices and others)
=============================================  ============  ==========

The sign-off stops a deck after 180 minutes (60 times its patience of 3),
and the deck with 179 rules had not ended by then, so the check failed and
that deck's result is unknown. It runs flat on one core. The run on the
release layout (``build/signoff/extra_rules_final``) was stopped after 70
minutes, when its memory use with the other runs had killed run 19's second
attempt. No broken rule was found, and none is waived. The unfinished deck
stays an open item in the README.

Release bars
------------

Run 20 is ``signoff run signoff/acq.toml --release --out
build/signoff/release`` on run 19's build in the same clean checkout, right
after run 19 had recorded its figures (the sign-off refuses ``--release``
and ``--record`` in one run). It took 43 minutes::

    PASS  bench        17 of 17 items passed, 56 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 2577 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS acq: 30 passed; not applicable: lock, frozen, levels, faults

Nothing was open. The lock check is not applicable in a checkout outside
the project's home, which holds no copy of the locked limits to compare
with; in the working tree ``signoff lock`` passes.

Release 1.0 thus took ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout (layout, views, whole sign-off and every own check, run 19, 77
minutes, exit 0) and then the release bars (run 20, 43 minutes, SIGNOFF
PASS).

Every figure in the README's table was compared with these two runs and
comes from run 19.

CI time
-------

CI now runs its function checks and the layout side by side (``make ci``),
the function checks with ``-j`` set to the cores that the layout's 8 threads
leave (7 of 15 here), each ``signoff run --only`` with its own ``--out``.
Every check stays in, and the hand-off views, their check and the mutant
proofs joined it. A trial of ``.ci/run`` on a clean clone of commit
``e9fe512`` with an empty home folder passed in 3,490 s (58 minutes). It was
started niced while run 19's second attempt and a run of the extra DRC rules
shared the machine, so the figure is long by an unknown amount. The
function part ended after about 38 minutes and the layout part after 58.
CI was not timed alone, and against its aim of 30 minutes it stays open in
the README. Run 13's CI, in order, had taken 45 minutes.
