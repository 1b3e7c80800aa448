First whole sign-off
====================

Run 12 was the first ``signoff run signoff/acq.toml`` on a routed and
streamed layout, run 11's, in both modes (``func`` and ``shift``) at the
slow and fast corners. Its crossings check had been run once before on the
placed layout, which is where the RTL change below comes from.

Crossings before the run
------------------------

The crossings check on the placed layout found every crossing listed, but
failed the three reset-status flags::

    fail reset/rst_n: rst_n to u_ring_core_flag.captured: stage 1 of 2 (u_ring_core_flag.captured)
      must feed one flip-flop of its own clock and nothing else, and feeds
      u_ring_core_flag.captured, u_ring_core_flag.first_stage

The capture flop of ``acq_reset_flag`` held itself set until the flag rose
(``captured <= captured & ~flag``), so it fed itself as well as the first
stage. It now clears on the first edge after the raw reset releases. The
first stage samples the 1 that the flop held up to that edge, so a reset
released just before an edge, or one shorter than a clock period, is still
seen. The bench passed 16 of 16 with the change, and it was the last RTL
change before RTL freeze.

Run 12
------

Every check that finished passed but one::

    FAIL  electrical   18 of 19 items passed, 762 s
            fail port_buffers: 20 ports meet logic with no buffer or pad between: ring_in[0],
            ring_in[1], ring_in[2], ring_in[3], ring_in[4] and 15 more
    PASS  slack        39 of 39 items passed, 814 s
    PASS  crossings    14 of 14 items passed, 564 s
    PASS  ir           2 of 2 items passed, 2272 s
    PASS  lvs          11 of 11 items passed, 2788 s

The flow had never buffered the ports. Ports whose nets ran far enough got a
buffer from electrical repair, and the 20 others met a register or gate
directly. Placement now runs ``buffer_ports`` on the inputs and outputs.

The run was stopped after 80 minutes in ``drc``, where the kit's extra rules
ran on four cores for over 45 minutes each. The release leaves those rules
out above 10,000 cells, so the configuration now does the same
(``[decks] extra_rules = false``). ``drc``, ``goals`` and ``record`` have no
result from run 12.

The own cell audit of run 11's GDS then found 13 off-list cell references.
The GDS merge had read the two SRAM layouts into one set of cell names, and
18 of the 72 names that they share hold different cells, which were merged
(``RM_IHPSG13_1P_BLDRV`` had 420 shapes where each SRAM has 210). The merge
now renames a drawn cell on a conflict. LVS had passed, since it takes the
kit's SRAMs as black boxes, and the DRC of that GDS never finished.

========================  ==================================================
Check in run 12           Result
========================  ==================================================
lock, design, size        pass; 95,839 of 230,000 planned cells
bench, coverage           pass; 16 of 16 bench items
mutants                   pass; the seven survivors of ``bench_mutants.rst``
gatesim, equiv, rtl       pass
structure, crossings      pass; 14 of 14 crossing items
placement, macros, grid   pass
antenna, routing          pass; no router marker, no open or short
parasitics, corners       pass; max and min RC are the nominal rules x 1.12 and x 0.88
slack, clocks             pass; 39 and 22 items, both modes and corners
sdc, constrained          pass
exceptions                pass
electrical                fail; 20 ports without a buffer
power, ir                 pass; 184 mW, drop 0.05% on each rail
lvs                       pass; SRAMs as black boxes
drc, goals, record        not finished; the run was stopped in drc
========================  ==================================================

Run 13
------

Run 13 is the layout of run 11 with the ports buffered and the GDS merged
with the SRAMs' cells kept apart, signed off with the kit's extra DRC rules
left out, as a release leaves them out at this size. It took 47 minutes::

    PASS  electrical   19 of 19 items passed, 711 s
    PASS  slack        39 of 39 items passed, 748 s
    PASS  drc          3 of 3 items passed, 2770 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in
this configuration (no ECO freeze, no committed view, no hardened block, no
planted fault), and ``record`` wrote ``runs/signoff.csv`` on this run, so
the next whole run is the first that is held to it.

================================================  ============  ============
Figure (sign-off, run 13)                         Limit         Measured
================================================  ============  ============
Setup slack, worst of both modes and corners      0 ns          +0.480 ns
Hold slack, worst of both modes and corners       0 ns          +0.018 ns
Setup slack, ``func``, slow corner                0 ns          +0.480 ns
Setup slack, ``shift``, slow corner               0 ns          +0.752 ns
Hold slack, ``func``, fast corner                 0 ns          +0.018 ns
Clock skew, ``clk``                               none          0.240 ns
Skew at port registers                            per check     0.081 ns
Clock slew at registers, typical                  150 ps        54 ps
Router violations, DRC markers                    0             0, 0
Power, sustained workload                         none          184 mW
Static IR drop, each rail                         2% (goal)     0.05%
Coverage, lines and branches                      90%           98.7%, 98.9%
Mutants caught, all and control                   85%, 70%      87%, 85%
Cells synthesized, placed                         230,000       98,917, 125,310
Utilization, cells and macros over the core       none          65.6%
================================================  ============  ============

The project's own checks (``make own-checks``) on the same layout, with the
sign-off's extracted parasitics for the clock report:

=========================  ==================  =========================
Check                      Limit               Run 13
=========================  ==================  =========================
Cell audit, netlist        0 off the list      0
Cell audit, GDS            0 off the list      0
Hold cells                 2% of cell area     0.635% (2,022 cells)
Hold cells on SRAM inputs  1% of cell area     0.596% (1,895 cells)
Outline aspect             3.5 +/- 0.1         3.496
Pin sides                  as planned          all 85 signal pins
Shapes on TopMetal2        none                none
Supply straps              Metal1, Metal5,     as planned
                           TopMetal1
Clock skew                 0.35 ns             0.240 (clk), 0.019
                                               (smp_clk), 0.038 (ring_clk)
Memory lead, slow corner   0.3 to 0.9 ns       0.457 to 0.712 ns
Memory lead, fast corner   not late            0.172 ns at least
Scan shift, every chain    every bit           8 chains, 24,618 bits
Final netlist equals RTL   proof               equivalent (47 s)
=========================  ==================  =========================

The memory lead here is against the mean arrival at the lane's registers,
where the clock tree stage's own check takes the least lead on the read and
input registers. After run 13 the layout scripts were moved to OpenROAD's
commands alone (the extraction is read back as a SPEF, and the tree
builder's skew limit comes from a hook). The flow then rebuilt a DEF equal
to run 13's, line for line.

Not checked: the kit's extra DRC rules (left out, as at a release), DRC and
LVS inside the SRAMs (the kit's black boxes), and the SRAMs beyond their
Liberty views, so timing at their pins and power and IR drop near them are
estimates. Glitch power is left out, since the activity comes from a run
without cell delays.

``make signoff`` from a clean checkout then rebuilt the block from the
committed files and ran the whole sign-off again (SIGNOFF PASS, ``record``
19 of 19 within 2%), then the four-state check, the cell audit's tests, the
floorplan check, the scan shift simulation, the final equivalence and the
own checks, each with its failing input. Every step passed, in 72 minutes.
