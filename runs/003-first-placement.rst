=============================
003 First placement of the RTL
=============================

1. Cause
========

The first synthesized netlist (run 002, before the tables were rebuilt) was
taken through floorplan, scan, global placement, resizing and detailed
placement at 128 lanes, to try the floorplan scripts at full size.

2. Results
==========

The floorplan, macro columns, pins, grid, scan swap and the 16 chains came out
as planned on the first try. The core is 277 x 277 um at 51.9%, and the chains
hold 1,314 or 1,315 flops on ``clk`` and 85 on ``pclk``. The flow took 3
minutes on 8 cores.

Timing at the slow corner missed by nearly a period, on the code-table paths of
run 002 and on the posterior address formed from the load counter::

    clk -976.81  87 levels  u_decoder.u_sequencer.ahead_index_q[1] -> ahead_shift_q[5]
    clk -858.57  80 levels  u_decoder.u_sequencer.ahead_index_q[5] -> ahead_column_q[2]
    clk -652.19  65 levels  u_decoder.u_sequencer.load_count_q[1]  -> u_decoder.u_posterior.address_q[1][0]

The last path goes through ``column_bank`` and ``column_address`` of the load
counter straight into the register that drives the posterior SRAM address.

3. Figures
==========

The table gives the figures after detailed placement.

==================  ============
Figure              Run 003
==================  ============
placed cells        115,748
cell area (um2)     16,943
setup WNS           -977 ps
setup TNS           -24.3 ns
hold WNS            +18.7 ps
SLVT share          14.2%
==================  ============

The fix that followed is in run 002: tables and chains are rebuilt as trees in
synthesis. Clock tree, routing and extraction were not run.
