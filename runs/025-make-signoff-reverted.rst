==========================================
025 make signoff of the flow of run 018
==========================================

1. Cause
========

The closure layout failed hold at sign-off (run 022), so the clock tree stage
and the layer RC went back to those of run 018, while the fixed outline, the
corrected M7 check, the checks on OpenRCX extraction and the other changes of
the closure stayed. A fresh clone of commit ``7d7ec5c`` was taken with an
empty home folder through ``make signoff SIGNOFF_JOBS=12``.

2. Results
==========

The final DEF came out byte-identical to that of run 019, and so to that of
run 018, which ended with SIGNOFF PASS. The project's own checks gave the
figures below, on OpenRCX extraction of the final layout.

==============================  ==============  ==========  ======
Check                           Figure          Target      Result
==============================  ==============  ==========  ======
reset X check                   no unknown      none        pass
skew of clk, SS                 57.6 ps         40 ps       missed
skew of clk, TT                 37.8 ps         40 ps       met
skew of clk, FF                 36.8 ps         40 ps       met
insertion delay, SS             332.5 ps        350 ps      met
starting utilization            52.0%           52%         pass
SLVT share                      5.1%            25%         pass
M7 reservation                  clear           clear       pass
ends within 50 ps               100.0%          95%         pass
floorplan 95% loss              177.7 ps        100 ps      missed
placement 95% loss              51.2 ps         60 ps       met
clock tree 95% loss             17.9 ps         40 ps       met
global route 95% loss           0.8 ps          25 ps       met
scan shift, 16 chains           pass            pass        pass
global-route overflow           4 tracks        none        missed
==============================  ==============  ==========  ======

The skew at SS is 2.1 ps lower than run 019's 59.7 ps on the same layout,
because the check now reads OpenRCX extraction where it read the router's
SPEF. The hand-off views were written from this layout and read back
(run 024).

3. Sign-off
===========

Sign-off was still running when this record was written. Every check that
had ended by then passed, as listed below, and clocks, goals and record had
not ended. Run 018 passed all of them on the same layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  structure    6 of 6 items passed, 170 s
    PASS  bench        15 of 15 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  placement    4 of 4 items passed, 323 s
    PASS  crossings    6 of 6 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  lvs          7 of 7 items passed, 1282 s
    PASS  grid         7 of 7 items passed, 1648 s
    PASS  rtl          6 of 6 items passed, 1875 s
    PASS  gatesim      22 of 22 items passed, 2465 s
    PASS  electrical   13 of 13 items passed, 2505 s
    PASS  parasitics   3 of 3 items passed, 2517 s
    PASS  slack        36 of 36 items passed, 2527 s
    PASS  corners      11 of 11 items passed, 2529 s
    PASS  macros       15 of 15 items passed, 2617 s
    PASS  power        4 of 4 items passed, 3296 s
    PASS  drc          3 of 3 items passed, 3327 s
    PASS  ir           2 of 2 items passed, 4132 s
    PASS  routing      6 of 6 items passed, 4576 s

The worst hold at FF in mode func was +8.6 ps, as in run 018. DRC ran on 157
of the die's 784 windows. ``make signoff`` ends with an error in any case,
because the skew at SS and the floorplan's stage margin miss their targets.
