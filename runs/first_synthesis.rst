First synthesis and the choice of LANES
=======================================

The first synthesis of the full-size RTL ran at ``LANES`` = 10 on the
approved cells at the slow corner (``make synth LANES=10``, 23 s). It gave
83,815 standard cells and 11 macros. The rule of the plan sets ``LANES``
within 6 to 12 to the value whose count comes nearest 115,000 cells.

=================  ============  ==========  =====================
Unit               Logic cells   Registers   Note
=================  ============  ==========  =====================
``u_lane[i]``      5,196-5,236   1,348       each of ten
``u_sorter``       18,182        3,206       about 1,800 a lane
``u_smp_front``    2,598         1,186
``u_ring_node``    3,796         977
``u_cfg``          802           117
``u_seq``          857           201
``u_code_feed``    318           81
``u_report``       616           72
top glue           2,115         1,729       broadcast stages
=================  ============  ==========  =====================

Each lane adds about 7,300 cells with its share of the sorter, so 115,000
would take about 14 lanes, above the accepted range. Twelve lanes come
nearest, and the second synthesis at ``LANES`` = 12 gave 98,602 standard
cells (95,896 logic, 2,704 buffers, 2 ties), 24,618 registers, 1.907 mm2 of
cells and 1.829 mm2 of macros. The lanes came out smaller than the plan's
estimate (5,200 against 7,000 to 9,000), because one adder tree serves I and
Q on alternate cycles, and the sorter larger (21,469 at 12 lanes against
10,000 to 14,000).

Twelve banks do not fit two bank rows, so the floorplan was redesigned with
a third, central bank row and reviewed again (findings T1 to T6 of the
design review).

The synthesis report's worst slack at 12 lanes was -0.81 ns, with ideal
clocks, wires by fan-out and a 10% late cell derate, before any repair:

=======  ==========================================  ==============================  =====
Slack    Start                                       End                             Cells
=======  ==========================================  ==============================  =====
-0.81    ``g_lane[4].u_lane.e4_n[1]``                ``bank_din[23]`` (E5 sum)       35
-0.78    ``u_sorter.round_sum[20]``                  ``u_sorter.noise[39]``          28
-0.61    ``g_lane_path[6].g_east[1]`` result stage   ``u_sorter.triple_sum[2][24]``  35
=======  ==========================================  ==============================  =====

These paths met timing after placement and repair (run 5 of the table), so
the RTL was left as it is. They stay the paths to watch after the clock tree.

The synthesized netlist at 10 lanes was proved equal to the RTL by the
equivalence check (exit 0 in 41 s); a corrupted netlist gave a failure
(exit 1). That check is not yet part of CI.
