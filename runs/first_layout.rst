First layout to GDS
===================

Runs 10 and 11 took the block from the synthesized netlist to a routed,
filled and streamed layout with ``make gds``, through the stages in
``flow/``: floorplan, placement, clock tree (run 9's structure), global
route with repair, detailed route, ECO and final. The whole flow takes about
five minutes on 8 threads, of which detailed routing of 124,000 nets is under
20 seconds.

Run 10: estimates against extraction
------------------------------------

Run 10 estimated wires with the technology LEF's layer values, as placement
had done until then. Global routing and detailed routing were clean (no
router violation, no antenna), and the global-route estimate read setup
+0.62 ns. The ECO stage then extracted the routed wires with the platform's
rules and found the east end short::

    Routed, extracted
    worst slack max -1.452
    tns max -23.751
       0 |  ...  |   -1.452 |      -26.6 |    148 | u_report.staged\[5\]$_DFFE_PP0P_/D

The ECO repaired the 148 endpoints (851 buffers, 329 hold cells) and routed
the 571 nets again, which ended at setup +0.006 ns and hold +0.064 ns. The
memory clock buffers of two lanes had also been hung on a level that already
drove eight loads, which broke the fanout limit of 8 at one tree buffer.

Two faults of the first ECO script showed here as well. ``extract_parasitics``
without ``-for_timing`` left the timer on placement estimates, so the first
try repaired against estimates; and the stage counted misses with the
extraction loaded, then repaired without it.

Fixes for run 11:

- Wires are estimated with the platform's layer values, which its extraction
  rules were matched to, at every stage from placement on.
- The ECO and final stages hand the extraction to the timer at once.
- A memory clock buffer only goes on a level with fewer than eight loads.

Run 11
------

With the platform's layer values the stages agree within 0.3 ns, and the ECO
has nothing to repair. Run 11 also has the RTL change of the reset-status
flags (``runs/signoff_first.rst``) and the memory offset check
(``runs/clock_tree.rst``).

===========================  ========  ========  ========  ========
Stage, slow and fast corner  Run 10    Run 10    Run 11    Run 11
                             setup     hold      setup     hold
===========================  ========  ========  ========  ========
Clock tree, estimates        n/r       n/r       +0.642    +0.050
Global route, estimates      +0.620    +0.054    +0.660    +0.055
Routed, extracted            -1.452    +0.061    +0.694    +0.038
After the ECO                +0.006    +0.064    +0.694    +0.038
===========================  ========  ========  ========  ========

Slack in ns, from the flow's own extraction with the platform's rules and
the flow constraints (``constraints/acq_flow.sdc``), in which the test pins
are free. Run 10's global-route figures are from a trial of the same scripts
on the same clock tree database, and its clock tree figures were not
recorded ("n/r"). Run 11's global route ended with 693 tracks over the adjusted
capacity on 580 edges, all of which still had free tracks, the tightest at
98% of what detailed routing can fill near the east end of the north band.
Detailed routing left no violation, and no antenna violation was found.

Run 11's final layout has 2,670 hold cells (0.86% of the cell area, 0.70% on
the SRAM inputs), a design area of 4.34 mm2 over a core of 6.61 mm2 (66%,
macros included), 8.87 m of signal wire and no slew, capacitance or fanout
miss in the flow's report. The layout picture ``acq_layout.png`` is
``make picture`` of run 13 (run 11 with the ports buffered), scaled to 900
pixels wide.
