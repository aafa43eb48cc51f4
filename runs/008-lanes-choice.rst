============================
008 Lane count and placement
============================

1. Cause
========

``LANES`` is set to the lane count whose placed cells come nearer 50,000. Run
007 placed the current RTL at 128 lanes, and this run placed the same RTL at 64
lanes with the same floorplan scripts (``make place LANES=64``, six threads).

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

``LANES`` is 64. Both counts meet their iteration bounds of the specification.
The locked sign-off goal on the iteration figure states 380 cycles, the bound
of 128 lanes, so it stands as an open item with the figure of 616 cycles
against the specification's 680.

Neither count comes near 50,000 placed cells, and that target stands open with
its figure. Clock tree, routing and extraction were not run here.
