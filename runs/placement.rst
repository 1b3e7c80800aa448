Placement of the three-row floorplan
====================================

The two-row floorplan at 10 lanes (run 3) placed with a slow-corner WNS of
+0.375 ns and no slew, capacitance or fanout violation. The binding path was
the bank read, from the bank's clock-to-output (6.75 ns) straight into the
output register ``word_read``. Before the bank read-data nets were kept
from buffering, the placer put a buffer between the bank output and its
register and the WNS was 0.28 ns.

At 12 lanes the floorplan has three bank rows of four columns. The outline
comes from the synthesized area plus the scan swap's area plus the macros at
62% and 3.5:1: core 4,807.68 x 1,375.92 um, west end 260 um, column pitch
977.28 um, gaps of 192.80 um between columns and an east end of 831.20 um.

The first placement at 12 lanes (run 4) did not follow the plan. The layout
picture showed the sorter's lists smeared over the gaps and the bands of
columns 1 to 3, lanes 9 to 11 filling the east end, and each column's
broadcast stages drifting east (column 0's stage at x of about 2,640 um),
which pulled the lanes' control logic 2 mm from their banks. The code feed
and the sample front end sat mid-strip. A trial global route needed 8.7 m of
wire with 5 tracks over capacity.

The cause is that the broadcast stages and the sorter's inputs are only
registers between long nets, so wire-length placement pulls them towards the
middle of the strip. The fix (run 5) holds those registers at their planned
places for the first global placement and then releases them: each band
stage and lane result stage at the centre of its column in its lane's band,
the front end and the code feed at the west end, and the sorter, sequencer,
loader, report link and ring node at the east end.

=====================================  ============  ============
Figure                                 Run 4         Run 5
=====================================  ============  ============
Setup WNS (ns, ideal clocks)           n/r           +0.375
Setup TNS (ns)                         n/r           0
Trial global route wire (m)            8.7           11.5
Tracks over adjusted capacity          5             57 (53 edges)
Placement density (bins over 0.85)     n/r           0
=====================================  ============  ============

Run 5 places as planned, with the east end at about 51% density. The
anchors cost wire, and the crowded edges lie in the east end (sorter merge
and the ring node's configuration registers), so the east end is the place
to watch at global routing. The worst paths after placement:

=================================================  =====  =======
Path                                               Cells  Slack
=================================================  =====  =======
lane 7 bank ``A_DOUT[63]`` to ``word_read[63]``    0      +0.375
lane 9 result stage to ``u_sorter.triple_sum``     37     +0.817
``rst_n`` to ``u_smp_front.copy`` (recovery)       38     +0.655
=================================================  =====  =======

The reset net reaches 19,265 registers through a buffer chain 33 to 38 deep.
In one trial placement its recovery path missed by 0.35 ns, so the reset
tree may need to be built like a clock tree. The bank read binds until the
clock tree gives the banks their planned early clock. Neither was run yet:
the clock tree, routing and the full sign-off come with the first full pass.

The floorplan check passed 46 of 46 items on run 5 and failed, as it must,
on a copy with lane 5's bank flipped, the code RAM's blockage removed and
``clk`` moved out of its gap (43 passed, 3 failed). The early sign-off on the
placed DEF passes its constraint checks (sdc, constrained, exceptions).

The picture ``acq_place.png`` is ``make picture`` of run 5, scaled to 900
pixels wide.
