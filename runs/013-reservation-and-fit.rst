========================================
013 M7 reservation, layer fit and tables
========================================

1. Cause
========

The routed layout of run 7 was held to the M7 reservation, the per-layer RC
was fitted to its extraction, and the flow was run again with the fit, the
reservation fixes and a tighter tree (run 8, results variant ``final``).

2. Findings and fixes
=====================

The supply straps' via stacks landed on M7 at the strap's west edge, 36 nm
from a reserved track, inside the 32 nm spacing of a wire on that track. The
M5 straps now start on the first kept track after a reserved one, and
``check-reservation`` found no supply shape near a reserved track afterwards
(it found 1,456 before).

Signal via landings of 64 nm sit on the kept tracks next to a reserved one,
16 nm from the edge of a wire on it. Routing obstructions of a wire's width on
the reserved tracks did not keep them off (161 in run 7 without, 221 in run 8
with them), so the router holds a smaller end-of-line spacing to them. No
shape lies on a reserved track's wire itself.

The fit of ``scripts/fit_layer_rc.py`` first took the kit's via resistance
off each net, which the extraction's values are far below, and gave
resistances near zero. The vias are now one more unknown of the fit. On
60,855 routed nets the fit moved M2 from 46 to 30 ohm/um and M7 from 0.147 to
0.164 fF/um, and the other layers by under 13%.

A second call of the detailed router on run 8's three markers left one, but
the extraction then found two faults of the layout, so the flow keeps one call.

3. Results
==========

The table compares run 7 with run 8.

==========================  ===============  ===============
Figure                      Run 7 (base)     Run 8 (final)
==========================  ===============  ===============
setup WNS at global route   +56.4 ps         +48.8 ps
hold WNS at global route    +10.0 ps         +10.1 ps
global-route overflow       38 tracks        12 tracks
router markers              0                3 (M4, column B)
instances                   128,351          125,609
utilization                 55.4%            55.1%
SLVT share                  6.8%             5.8%
M7 shapes near a reserved   161              221
track (none on it)
==========================  ===============  ===============

On run 8, 99.9% of the 1,000 worst ends came within 50 ps between the global
route's estimate and extraction (``runs/slack_correlation.rst``). The stage
margins of the clock tree and the global route held, and those of the
floorplan and placement did not, on the 95th percentile of the loss
(``runs/stage_margins.rst``). Sign-off's timing checks ran on run 7 only.
