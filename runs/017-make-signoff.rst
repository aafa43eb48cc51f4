==========================================
017 make signoff from a clean checkout
==========================================

1. Cause
========

The frozen RTL's layout (run 016) was rebuilt from a fresh clone at commit
``58f40bd``, with an empty home folder, by ``make signoff SIGNOFF_JOBS=9``:
synthesis to GDS at eight threads, the project's own checks, and the full
sign-off run in both modes at every corner. The first call at ``2969398``
stopped before sign-off, because the congestion map looked for a report that
the flow no longer writes. The map now reads the global route's last report
(commit ``58f40bd``), and the clone was made again.

2. Results
==========

The flow gave the layout of run 016 again, with the same DEF. Every check of
the sign-off command passed, and the run failed only on ``record``, because no
``runs/signoff.csv`` had been recorded yet::

    PASS  structure    6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
        note: the deck ran on 157 of the die's 784 windows; --seed draws others
        note: 67694 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for ldpc_codec: run once with --record, and commit it
    SIGNOFF FAIL ldpc_codec (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The main figures of the run are listed below.

=================================  =========================================
Figure                             Value
=================================  =========================================
setup, func, SS                    +56.9 ps
hold, func, FF                     +8.7 ps (SS +26.8, TT +17.1)
setup, shift, SS                   +240.8 ps
port skew of clk at SS             18.9 ps against 50
clock slew at TT                   44.7 ps against 60
static IR drop                     VDD 2.59%, VSS 2.94%, against 3%
power, workload at TT              121.2 mW
coverage                           99.3% of lines, 95.6% of branches
mutants                            28 of 30, and 20 of 20 control
gate-level runs                    22 of 22, synthesized and final netlists
iteration and encode cycles        312 and 869, against 380 and 900
synthesized cells                  99,020
=================================  =========================================

The project's own checks on the same layout gave the figures below. The
reset X check, cell shares and the scan shift passed. Skew, the M7
reservation and the floorplan's stage margin failed, as in run 016, and stand
in ``signoff/pending``.

=================================  ==================  ===========  ======
Check                              Measured            Target       Result
=================================  ==================  ===========  ======
``reset-check``                    no unknown output   none         pass
``check-clock``, skew at SS        59.7 ps             40 ps        fail
``check-clock``, insertion at SS   333.7 ps            350 ps       pass
``check-cells``, SLVT share        5.1%                25%          pass
``check-cells``, utilization       55.0% (52.0% at     52% start    pass
                                   the floorplan)
``check-reservation``              152 landings        0            fail
                                   within spacing
``check-slack``, correlation       99.9%               95%          pass
``check-slack``, floorplan margin  186.2 ps            100 ps       fail
``scan-check``, routed netlist     16 chains, 19,698   all shift    pass
                                   flops
=================================  ==================  ===========  ======

The lock check was not applicable in the clone, which has no locked copy
beside it. A block of one level has no flat timing across a hierarchy to
judge (``levels`` N/A).
