==================================
004 Placement with rebuilt tables
==================================

1. Cause
========

Run 003 missed the period by 977 ps on the sequencer's code tables. Synthesis
now rebuilds tables and chains as trees (run 002), and the flow repairs setup
after resizing with the placement margin of 60 ps from the technology set-up.

2. Results
==========

Placement at the slow corner meets the period with the margin kept, with scan
flops, clock gates, 5% derates and 30 ps of uncertainty, under ideal clocks.
The worst paths now end in the lanes' held state and in the sequencer's
lookups::

    clk  59.95  27 levels  u_decoder.u_sequencer.stage_q[5][25] -> u_decoder.g_lane[113].u_lane.g_row[0].held_r[4]
    clk  65.24  31 levels  u_decoder.u_sequencer.rate_q[0]      -> u_decoder.u_sequencer.lookup_shift_q[3]
    clk  70.33  20 levels  u_decoder.u_sequencer.ahead_column_q[4] -> candidate_address_q[4]

The first path is a control word of the sequencer that fans out to all 128
lanes, so its wire across the lane column will grow at the clock tree and
routing stages.

3. Figures
==========

The table compares the placement of run 003 with this one, both at 128 lanes.

==================  ============  ============
Figure              Run 003       Run 004
==================  ============  ============
synthesized cells   101,936       105,497
placed cells        115,748       116,585
cell area (um2)     16,943        16,944
core (um)           277 x 277     278 x 278
setup WNS           -977 ps       +59.9 ps
setup TNS           -24.3 ns      0
hold WNS            +18.7 ps      +14.6 ps
SLVT share          14.2%         3.6%
==================  ============  ============

The floorplan check passed on this run, and failed as it should on a copy of
the DEF with one posterior SRAM turned from MY to R0. Clock tree, routing,
extraction and the equivalence check were not run.
