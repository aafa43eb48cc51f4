=======================
007 Placement of later RTL
=======================

1. Cause
========

The sequencer's lookups were reworked in the RTL after run 006, and the flow
rebuilt synthesis and placement from the changed sources.

2. Results
==========

Placement at the slow corner is within 13 ps of the period, on one path from a
sequencer control word into the check-state write data::

    clk -12.52  16 levels  u_decoder.u_sequencer.stage_q[6][48] -> u_decoder.u_check_state.g_wdata[0].word_q[211]
    clk  50.64  22 levels  u_decoder.u_sequencer.ahead_index_q[2] -> ahead_column_q[6]
    clk  59.40  23 levels  u_decoder.u_sequencer.stage_q[5][32] -> u_decoder.g_lane[81].u_lane.g_row[0].held_r[5]

The floorplan check passed on this placement.

3. Figures
==========

The table compares run 006 with this run, both at 128 lanes.

==================  ============  ============
Figure              Run 006       Run 007
==================  ============  ============
placed cells        113,587       107,968
cell area (um2)     16,392        16,031
core (um)           277 x 277     275 x 275
setup WNS           -172.4 ps     -12.5 ps
setup TNS           -6.8 ns       -12.5 ps
hold WNS            +19.3 ps      +19.7 ps
SLVT share          2.3%          3.4%
==================  ============  ============

Clock tree, routing and extraction were not run. A global route of run 004's
placement, without a clock tree, left 753 tracks of overflow against the
derated capacity (all within the real tracks), mostly on M6 at the west edge
of column B, where the buses to column C cross.
