=======================================
006 Equivalence and the regenerated tables
=======================================

1. Cause
========

The equivalence check of the placed netlist against the RTL was run for the
first time, and the code tables had been regenerated in the meantime.

2. Findings and fixes
=====================

The first check failed at the posterior SRAM address::

    Found difference for PO: u_decoder.u_posterior.g_bank[0].g_macro[0].u_sram.u_macro.addr_in[2]

The code-table package had changed after synthesis had read it, so the
reference and the netlist came from different RTL. Synthesis now copies the
sources it reads, and the reference is written from that copy. The job also
takes an x of the reference as free, since the RTL reads some tables past
their end. The check then passed in seconds::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

With the regenerated tables the lookups of the sequencer again set the clock,
now at 25 to 32 levels after the tables are built as trees::

    clk -172.41  31 levels  u_decoder.u_sequencer.token_index_q[2] -> lookup_shift_q[5]
    clk -134.54  27 levels  u_decoder.u_sequencer.ahead_index_q[0]  -> ahead_shift_q[3]
    clk -100.48  32 levels  u_decoder.u_sequencer.rate_q[0]         -> lookup_column_q[4]

A table of 858 constants on 11 address bits cannot be read in one period at
the slow corner. Looking the edge up a cycle earlier, or reading the three
rates' tables in parallel and choosing by rate in a second stage, would take
the lookup off these paths. Nothing in the constraints was changed.

3. Figures
==========

The table compares run 004 with the placement of the regenerated tables, both
at 128 lanes.

==================  ============  ============
Figure              Run 004       Run 006
==================  ============  ============
synthesized cells   105,497       103,149
placed cells        116,585       113,587
setup WNS           +59.9 ps      -172.4 ps
setup TNS           0             -6.8 ns
hold WNS            +14.6 ps      +19.3 ps
SLVT share          3.6%          2.3%
equivalence         not run       equivalent
==================  ============  ============
