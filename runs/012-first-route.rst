===========================================
012 First routed layout and sign-off timing
===========================================

1. Cause
========

The flow was taken to a routed, filled and extracted layout and a merged GDS,
and the timing checks of sign-off were run on its DEF.

2. Findings and fixes
=====================

The first detailed route left 16 markers, each at a joint of two abutted
macros in columns A and C, between a pin of the upper macro and the VSS pin or
the obstruction of the lower one::

    violation type: Metal Spacing
        srcs: net:_019825_ net:VSS
        bbox = (35.3140, 49.0080) - (35.3650, 49.0320) on Layer M4
    [WARNING DRT-9910] 16 violations are left after 5 rounds; this layout does not close.

Column A's macros now stand 0.48 um apart and column C's 8 um, as column B's
do (run 011). The next route ended clean.

The fill step stopped on the first row of another flavour, since only RVT
fillers were named (``DPL-0050 No fillers found for LVTN``). The fillers of
all three flavours are named now.

The check of the M7 reservation found 161 signal shapes, via landings 64 nm
wide on the kept tracks, whose edges came 16 nm from a reserved track's wire,
inside its spacing. Supply landings had done the same before the straps were
moved (run 013). The reserved tracks are now covered by routing obstructions
of a wire's width from global routing on, so that the router keeps its
spacing from them. Made at the floorplan, the obstructions stopped the grid's
via stacks (``PDN-0179 Unable to repair all channels``), so they are made
before global routing, and the final report removes them before the DEF.

3. Results
==========

The table gives the two routed runs. The sign-off figures are those of the
slack and electrical checks, with extracted parasitics, at every corner.

==========================  ===============  ===============
Figure                      Run 6            Run 7
==========================  ===============  ===============
setup WNS after placement   +52.7 ps         -46.5 ps
setup WNS after the tree    +48.0 ps         +46.7 ps
setup WNS at global route   +30.3 ps         +56.4 ps
hold WNS at global route    +10.1 ps         +10.0 ps
global-route overflow       35 tracks        38 tracks
router markers              16               0
sign-off slack              not run          passed, 42 of 42
sign-off electrical         not run          passed, 13 of 13
worst hold (FF, sign-off)                    +1.0 ps
instances                                    128,351
utilization                                  55.4%
SLVT share                                   6.8%
==========================  ===============  ===============

Run 7's clock tree after routing missed both targets at the slow corner
(``check-clock``, extracted)::

    clk slow     insertion   313.1 to   373.8 ps  skew   60.7 ps  (limits 350 and 40)
    clk typical  insertion   241.1 to   288.8 ps  skew   47.7 ps  (limits 350 and 40)
    clk fast     insertion   201.3 to   246.3 ps  skew   45.0 ps  (limits 350 and 40)

The tree had been built to 25 ps, and routing added about 35 ps. The
insertion delay includes 34 ps of the port's modelled BUFx2 into a BUFx24
root. Run 013 builds to 15 ps with a BUFx12f root.
