===================================
015 CI target from a clean checkout
===================================

1. Cause
========

The clock tree, routing and layout checks changed the floorplan (macro gaps in
columns A, B and C, a cell-free strip beside column B, layer adjustments), so
the CI entry point was run again from a fresh clone at commit ``7097292``,
with an empty home folder, as CI runs it.

2. Results
==========

Every step passed in 22 minutes: generated files, design, bench (eleven runs)
and mutants, the reset check, synthesis and placement, equivalence, the early
sign-off, the floorplan check, the placement check and the scan shift of all
16 chains::

    PASS  bench        15 of 15 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  sdc          23 of 23 items passed, 398 s
    pass utilization at the floorplan 52.0%
    SCAN SHIFT PASS: 16 chains, 19692 flops

The placement figures are listed below against run 009.

==================  ============  ============
Figure              Run 009       Run 015
==================  ============  ============
placed cells        107,794       107,007
cell area (um2)     16,058        16,035
core (um)           275.6x275.1   275.2x275.1
setup WNS           +49.6 ps      +54.3 ps
setup TNS           0             0
hold WNS            +19.3 ps      -8.0 ps
SLVT share          4.0%          5.8%
==================  ============  ============

Hold is before the clock tree and its repair, which the CI target does not
run.
