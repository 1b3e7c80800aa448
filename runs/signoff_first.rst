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
