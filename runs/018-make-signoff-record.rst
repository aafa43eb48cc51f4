==============================================
018 make signoff with the figures recorded
==============================================

1. Cause
========

Run 017 passed every check of the sign-off command except ``record``, which
holds the main figures within 2% of ``runs/signoff.csv`` and found no row. The
layout was rebuilt once more from a fresh clone at commit ``9ec0f42``, with an
empty home folder, by ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``,
and the file that the run wrote is committed.

2. Results
==========

Every check of the sign-off command passed in both modes at every corner, and
the sign-off command gave its pass verdict. ``record`` wrote the 17 main
figures and compared none, as a recording run does::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldpc_codec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked copy
beside it; in the working tree it passes. ``make signoff`` itself ended with
an error, because three of the project's own checks failed.

The flow, the project's own checks and every figure of run 017 came out the
same: setup +56.9 ps at SS, hold +8.7 ps at FF, IR drop 2.59% on VDD and 2.94%
on VSS, 121.2 mW on the workload at TT, 99,020 synthesized cells. The own
checks failed on skew (59.7 ps), the M7 reservation (152 landings within
spacing) and the floorplan's stage margin (186.2 ps), as listed in
``signoff/pending``, and passed the rest. With twelve jobs the run took
two hours in all, 94 minutes of them in sign-off.
