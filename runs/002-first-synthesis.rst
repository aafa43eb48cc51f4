=================================
002 First synthesis of the RTL
=================================

1. Cause
========

The first complete RTL was synthesized at both lane counts to choose ``LANES``
and to see the paths before layout.

2. Results
==========

Both counts are far above the plan's 50,000 placed cells. Registers alone are
about 19,800 at either lane count, with an enable multiplexer on most of them.

========================  ============  ============
Figure                    LANES = 128   LANES = 64
========================  ============  ============
cells                     101,936       94,688
registers                 19,801        19,867
cell area (um2)           14,364        13,823
estimated setup slack     -2,045 ps     -1,795 ps
========================  ============  ============

The cell area excludes the SRAMs. 64 lanes is the nearer to 50,000 placed
cells, by about 7,000.

3. Worst path
=============

The worst path at both counts runs from ``u_decoder.u_sequencer.rate_q`` to
``u_decoder.u_sequencer.ahead_shift_q`` through the code table
``edge_shift(rate, index)``, a case list of 858 constants on 11 bits. It was
built as a chain of about 80 AND-OR gates, and the path from
``u_decoder.u_sequencer.rate_q[0]`` to ``ahead_shift_q[1]`` missed the clock
by 2,045 ps in the synthesis estimate.

Synthesis now rebuilds tables and chains as trees. With that, the estimate
meets 1000 ps with 7 ps to spare for 3% more cells (105,497).
