=============================================
028 make signoff of the closure, recorded
=============================================

1. Cause
========

The clock tree stage of run 026 (copied clock gates, tree estimates from the
extraction rules, hold repaired on the routed layout) and the overflow check
were committed, so the block was built and signed off once from a clean
checkout. A fresh clone of commit ``fafac54`` was taken with an empty home
folder through ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``. The run
took 128 minutes: 9 for the flow to GDS and pictures, about 31 for the project's
own checks, and about 88 for sign-off.

2. Layout
=========

The final DEF came out byte-identical to that of run 026's kept trial, and the
placed DEF to that of run 025, so the placed cells and the table of cells by
unit are unchanged. The routed block holds 125,351 instances, with 1,244 clock
buffers, 13,944 hold buffers and 50 copies of 24 clock gates, in 17,502 um2 of
cells and 1,525,720 um of wire. Detailed routing left no marker.

3. Project's checks
===================

==============================  ==================  ===========  ======
Check                           Measured            Target       Result
==============================  ==================  ===========  ======
reset X check                   no unknown          none         pass
skew of clk, SS                 39.6 ps             40 ps        pass
skew of clk, TT                 32.9 ps             40 ps        pass
skew of clk, FF                 30.5 ps             40 ps        pass
insertion delay of clk, SS      268.2 to 307.8 ps   350 ps       pass
starting utilization            52.0%               52%          pass
SLVT share                      5.8%                25%          pass
M7 reservation                  clear               clear        pass
global-route overflow           9 tracks            0            fail
ends within 50 ps               100.0%              95%          pass
floorplan 95% loss              184.9 ps            100 ps       fail
placement 95% loss              56.7 ps             60 ps        pass
clock tree 95% loss             14.7 ps             40 ps        pass
global route 95% loss           0.9 ps              25 ps        pass
scan shift, 16 chains           19,698 flops        pass         pass
==============================  ==================  ===========  ======

``make signoff`` therefore ended with an error, for ``check-overflow`` and
``check-slack``, whose two misses stand in ``signoff/pending`` with three
attempts each (runs 020, 023, 026 and 027). The margin and correlation tables
in this folder are those of this run.

4. Sign-off
===========

Sign-off ended with SIGNOFF PASS and recorded its figures in
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 2028 s
    PASS  gatesim      22 of 22 items passed, 3158 s
    PASS  drc          3 of 3 items passed, 3924 s
    PASS  ir           2 of 2 items passed, 4457 s
    PASS  clocks       16 of 16 items passed, 4887 s
    PASS  routing      6 of 6 items passed, 5226 s
    SIGNOFF PASS ldpc_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =============================
Figure                                 Run 028
=====================================  =============================
setup slack, ``func``, SS / TT / FF    +45.2 / +184.1 / +246.2 ps
hold slack, ``func``, SS / TT / FF     +33.5 / +20.6 / +12.0 ps
setup slack, ``shift``, SS             +200.4 ps
port skew of ``clk``, SS               16.8 ps (at most 50)
clock slew at TT                       51.3 ps (at most 60)
static IR drop, VDD / VSS              2.23% / 2.84% (at most 3%)
power at TT, workload                  121.7 mW
DRC                                    0 violations
line and branch coverage               99.3% and 95.6%
mutants, all and control               28 of 30 and 20 of 20
=====================================  =============================

The checks of lock, size, design, structure, placement, bench, coverage,
grid, crossings, equivalence, mutants, RTL, LVS, electrical, parasitics,
corners, macros, gate-level simulation, power, exceptions, constrained, SDC
and goals passed too.

5. Hand-off views
=================

``make views`` and ``make views-check`` ran in the same build after sign-off,
from its final database and with sign-off's parasitics of each corner. Every
view was read back and passed::

    lef: 930 signal pins (601 input, 329 output), VDD and VSS on M8 and M9 with
         14 shapes each; 1458 reserved M7 tracks, 0 obstructions in a band,
         0 layout M7 shapes outside the obstructions
    liberty: SS, TT and FF read, 930 pins each, both clocks
    gds: outline 0.000 0.000 279.936 279.840 um, the 3 SRAMs as empty cells
    check    corner read-back ps  sign-off ps difference
    hold     FF            12.01        12.01      -0.00
    setup    FF           249.12       246.17      +2.95
    hold     SS            33.52        33.52      +0.00
    setup    SS            45.18        45.18      -0.00

Timing the netlist with its SPEF left 741 drivers without parasitics, as
OpenSTA reported them; the slacks above equal sign-off's all the same. The
hold of the Liberty models without the SDC's input driver was measured on the
layout of run 024 only (-1.59 ps at FF on ``scan_in[6]``), not again here.

6. Further DRC draws
====================

The ``drc`` check was run twice more on the GDS of this run, with
``--seed 2`` and ``--seed 3``, each on its own output folder, as the release
asks, since one run checks 157 of the die's 784 windows of 10 um::

    seed 2:  PASS  drc  3 of 3 items passed; 157 of 784 windows; 63896 markers in 11 rules that stock blocks break too
    seed 3:  PASS  drc  3 of 3 items passed; 157 of 784 windows; 68864 markers in 11 rules that stock blocks break too

Each draw took 41 minutes at six jobs. Which windows the three draws share
was not read out, so the share of the die that they cover together, at most
471 windows (60%), is not known.

7. Release
==========

Release 1.0 was not made. Its first bar, ``make signoff`` exiting 0 from a
clean checkout, is not met while the floorplan's stage margin and
global-route overflow are open, so the ``--release`` run was not started.
