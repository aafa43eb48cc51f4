=====================================
016 Frozen RTL through the flow to GDS
=====================================

1. Cause
========

The RTL changed for the six findings of the second review of the plan (design
review, section 4): the weight-4 parity code, the verify pass after the last
iteration, the reload in mid-codeword, the refused LLR writes, the closed core
after a reset and the synchronous reset assertion. It was taken from synthesis
to GDS with the committed flow at eight threads (results variant ``base``),
first as it stood and then with one change of the supply grid. The same flow
on the RTL before these changes gave the figures of run 013 again, three
router markers included.

2. Findings and fixes
=====================

The reset synchronizers' stages lost their asynchronous clear and were mapped
to plain flops, which the scan swap would have made scan flops. It now keeps
``u_*_reset.stage*`` plain, and the final netlist has them as DFFHQNx1.

The first full sign-off (run 014) drew M6 shapes 1.536 um tall on every M5 to
M8 via stack of the grid, where the deck allows M6 640 nm (rule M6.W.2, 48
markers in the 41 windows that had ended). The stack now takes seven rows of
cuts, and its M6 patch is 522 nm tall. The grid's vias then block fewer M6
tracks, and global-route overflow fell from 62 tracks to 4.

The routed tree was also handed to the router's own clock repair with a 30 ps
bound. Its one round changed 383 clock cells, reached 56.7 ps and lost hold
(-9.6 ps), so it was undone, and the flow does not keep that step.

3. Results
==========

The table gives the flow's figures and those of the project's checks on the
routed layout.

===============================  ===============  ===============
Figure                           Frozen RTL       Grid change
===============================  ===============  ===============
setup WNS at global route        +50.7 ps         +39.1 ps
hold WNS at global route         +10.0 ps         +10.3 ps
global-route overflow            62 tracks        4 tracks
router markers                   0                0
instances                        124,618          125,685
utilization                      54.9%            55.0%
SLVT share                       5.0%             5.1%
clk skew SS / TT / FF (ps)       58.6/40.9/34.1   59.7/38.0/33.7
clk insertion at SS (latest)     316.6 ps         333.7 ps
M7 shapes near a reserved track  184              152
(none on it)
scan shift of 16 chains          pass             not run
===============================  ===============  ===============

The skew of ``check-clock`` is the latest late arrival less the earliest early
one. The early and late arrivals of one register differ by 16 to 17 ps at SS
even with the derates taken off, so at SS the latest and earliest late
arrivals alone lie 43 ps apart. The earliest registers are the generator-data
staging registers of the APB block at the south-east, behind their own clock
gate, and the latest the message-pair and check-state write registers of the
decoder.

On the grid change, ``check-slack`` found 99.9% of the 1,000 worst ends within
50 ps of the global route's estimate. The stage margins after placement
(58.7 ps against 60), the clock tree (25.8 against 40) and global route (6.3
against 25) held, and the floorplan's did not (186.2 ps against 100). The
outline is die 279.936 x 279.840 um and core 275.6 x 275.5 um at 52.0%.
