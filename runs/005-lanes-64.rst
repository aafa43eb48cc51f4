=========================
005 Placement at 64 lanes
=========================

1. Cause
========

``LANES`` is set to the lane count whose placed cells come nearer 50,000, so
the block was also placed at 64 lanes with the settings of run 004.

2. Results
==========

Both lane counts place at more than twice the planned size. Registers set the
count: about 19,300 to 19,800 at either lane count, most of them with an
enable multiplexer. 64 lanes is nearer 50,000, by about 7,000 cells.

The table compares the two placements.

======================  ============  ============
Figure                  LANES = 128   LANES = 64
======================  ============  ============
synthesized cells       105,497       96,552
registers               19,801        19,308
placed cells            116,585       109,730
cell area (um2)         16,944        16,041
core (um)               278 x 278     276 x 275
setup WNS               +59.9 ps      -124.4 ps
setup TNS               0             -0.9 ns
hold WNS                +14.6 ps      +20.6 ps
SLVT share              3.6%          4.9%
======================  ============  ============

At 64 lanes the worst path runs from the APB register block's state to the
longest-iteration register, with 18 cells and wires of 15 to 20 fF driven by
single-strength gates::

    clk -124.35  18 levels  u_cfg.state[0] -> u_cfg.iteration_longest[8]

The two runs used RTL of different times, and this path did not show in run
004. Clock tree, routing and extraction were not run.
