============================
008 Lane count and placement
============================

1. Cause
========

The plan sets ``LANES`` to the lane count whose placed cells come nearer
50,000. Run 007 placed the current RTL at 128 lanes, and this run placed the
same RTL at 64 lanes with the same floorplan scripts (``make place LANES=64``,
six threads).

2. Results
==========

Both lane counts place at about twice the planned size, and 64 lanes is the
nearer by 3,300 placed cells. The lanes are about a third of the decoder, and
the four 13-bit check-row states, the 768-bit and 1280-bit pipeline registers
and the sequencer's tables stay the same at either count, so halving the lanes
saves little. The figures of both runs are listed below.

==========================  ============  ============
Figure                      LANES = 128   LANES = 64
==========================  ============  ============
synthesized cells (first)   101,936       94,688
synthesized cells (now)     97,612        92,947
placed cells                107,968       104,680
cell area (um2)             16,031        15,746
core area (um2)             75,625        75,370
setup WNS at SS             -12.5 ps      +54.8 ps
hold WNS (no clock tree)    +19.7 ps      -8.3 ps
SLVT share                  3.4%          5.6%
longest iteration, M = 10   308 cycles    616 cycles
iteration bound             380 cycles    680 cycles
==========================  ============  ============

The iteration figures are the bench's workload run at each lane count, equal to
the model's count of 308 beats.

3. Decision
===========

``LANES`` is 128. The rule of the plan picks the lane count whose placed cells
come nearer 50,000, which is 64 lanes by 3%. That saving does not pay for what
64 lanes loses against the specification. A beat takes two cycles at 64 lanes,
so the layer loop takes 8 beats, or 16 cycles, beyond the layer length where
the requirements allow 8 cycles. Its longest iteration of 616 cycles also misses
the locked sign-off goal of 380 cycles, although it meets the 680 that the
requirements allow at 64 lanes. At 128 lanes the loop takes 8 cycles beyond the
layer length and the longest iteration is 308 cycles, so every bound holds.

The testbench passes at both lane counts, and the flow takes either
(``LANES=64`` gives the flow variant ``lanes64``). Neither count comes near
50,000 placed cells, and that target stands open with its figure. Clock tree,
routing and extraction were not run here.
