===================================
009 Placement from a clean checkout
===================================

1. Cause
========

The CI target was run from a fresh clone at commit ``3e772b6`` with an empty
home folder, as CI runs it: generated files, lock, design, bench and mutants,
synthesis and placement at 128 lanes, equivalence of the placed netlist, the
early sign-off and the floorplan and placement checks.

2. Results
==========

Every step passed. The bench ran its eleven runs, mutants met both bars, and
the equivalence check proved the placed netlist equal to the RTL::

    PASS  bench        15 of 15 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 293 s

Timing after detailed placement at the slow corner meets the clock. The worst
path runs from the LLR mapper's table select to a lane's update register::

    u_decoder.u_llr_map.beat_table[0] -> u_decoder.g_lane[18].u_lane.g_row[0].update_r[3]   49.56 ps (MET)
    u_decoder.u_sequencer.rate_q[0]   -> u_decoder.u_sequencer.candidate_address_q[0]        54.55 ps (MET)

The figures are listed below against run 007, the last placement at 128 lanes
before the decoder and testbench were complete.

==================  ============  ============
Figure              Run 007       Run 009
==================  ============  ============
placed cells        107,968       107,794
cell area (um2)     16,031        16,058
core area (um2)     75,625        75,830
setup WNS           -12.5 ps      +49.6 ps
setup TNS           -12.5 ps      0
hold WNS            +19.7 ps      +19.3 ps
SLVT share          3.4%          4.0%
==================  ============  ============

Hold is before the clock tree and its repair. Clock tree, routing and
extraction were not part of this run.
