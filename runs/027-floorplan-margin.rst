=========================================
027 Stage margin after the floorplan
=========================================

1. Cause
========

The floorplan stage keeps a setup margin of 100 ps on an estimate with ideal
clocks and no wires. On the final layout, 95% of the 1,000 worst ends lose up
to 177.7 ps from that estimate to OpenRCX extraction at SS (run 025), and
184.9 ps with the clock tree and routed repair of run 026. The first attempt,
a margin of 200 ps (run 020), made the floorplan repair size the netlist up
for the estimate without wires, and the loss rose with it to 221.6 ps.

2. Diagnosis
============

The final netlist of run 025 was timed at SS with the floorplan's estimate and
again with propagated clocks and still no wires. The clock tree alone accounts
for 26.5 ps of the 95th percentile of the losses, so the wires account for the
rest. On the final netlist of the first trial of run 026, the estimate without
wires is 60.6 ps optimistic at the 5th percentile of the losses and 229.6 ps
at the 95th: a spread of 169 ps between ends that the floorplan cannot tell
apart, since it does not know the length of any net.

3. Attempts
===========

**Attempt 2: a fanout wire load fitted to extraction.** The wire capacitance
of each net of the routed layout was read from its OpenRCX SPEF and tabled by
fanout, at the median and the 75th percentile of each fanout (1 to 40, with a
slope beyond). The final netlist was then timed with each table as the
floorplan's estimate, against its extracted slack:

====================================  ==========  =========  =========  =========
Floorplan estimate                    WNS loss    5% loss    median     95% loss
====================================  ==========  =========  =========  =========
no wires, as committed                67.0 ps     60.6 ps    115.6 ps   229.6 ps
median wire by fanout                 18.7 ps     23.2 ps    54.5 ps    184.4 ps
median wire by fanout, twice          -95.1 ps    -46.5 ps   20.0 ps    140.2 ps
75th percentile by fanout             -95.8 ps    -81.3 ps   9.6 ps     119.1 ps
====================================  ==========  =========  =========  =========

A table that brings the 95th percentile near 100 ps makes the estimate of the
worst end about 95 ps pessimistic, and the losses keep a spread of 170 to 200
ps from the 5th to the 95th percentile whatever the table: the fanout of a net
does not tell its length. The table at the 75th percentile was also read by
the router on the floorplan's netlist, whose estimate fell from +82.7 to
-251.9 ps, which the floorplan repair, with sizing and Vt swaps alone, could
not recover.

**Attempt 3: the median table in the flow.** The floorplan stage read the
median table as a Liberty wire load model, set for the floorplan's estimate
and its repair, and the margin table read the same model for its floorplan
row. The whole flow was run at eight threads. The floorplan repair began at
-76.9 ps on its estimate and reached +96.4 ps, resizing 38,519 cells (12,442
up and 26,077 Vt swaps) against 25,179 without the wire load.

============  ==========  ==========  =========
Stage         WNS loss    95% loss    Margin
============  ==========  ==========  =========
floorplan     3.3 ps      204.9 ps    100 ps
placement     -13.6 ps    59.7 ps     60 ps
clock tree    -21.3 ps    35.6 ps     40 ps
global route  -21.5 ps    -2.9 ps     25 ps
============  ==========  ==========  =========

The floorplan's estimate of the worst end now came within 3.3 ps of its
extracted slack, but the 95th percentile of the losses rose to 204.9 ps, since
the repair sized the ends that the table overestimated. The layout gained
worst setup slack (+64.2 ps against +45.2 ps extracted at SS), and placement
came within 0.3 ps of its own margin; SLVT rose to 7.2% and the global route
ended at 10 tracks. The change was not kept.

4. What limits it
=================

Before placement no estimate knows which nets are long, and the 95th
percentile of the losses stays 120 to 230 ps above the 5th over every
estimate tried, with or without wires. A margin that covers it drives the
floorplan repair to size the netlist for wires that most nets do not have,
which raises the loss with it (run 020). The margin stays at 100 ps, and the
row stays in ``signoff/pending`` with the figure of the final layout (run
028): three attempts, in runs 020 and 027, have missed it.
