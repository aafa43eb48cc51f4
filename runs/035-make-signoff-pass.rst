==========================================================
035 make signoff of commit 3039074: SIGNOFF PASS, recorded
==========================================================

1. Run
======

A fresh clone of commit ``3039074`` with an empty build folder ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It took 72 minutes: the flow to GDS and the pictures 6, the own checks 17
and the sign-off 49. The target exited 0. The final DEF came out byte for
byte as that of run 034's trial B, and the pictures in ``doc/images`` and
the tables ``runs/stage_margins.rst`` and ``runs/slack_correlation.rst`` are
this run's.

2. Project's checks
===================

The own checks printed::

    reset-check: pass
    check-clock: pass
    check-cells: pass
    check-reservation: pass
    check-overflow: OPEN (own_grt_overflow: 11 tracks)
    check-slack: OPEN (own_stage_margins:floorplan: floorplan: 95% loss 220.6 ps, worst 63.3 ps, margin 100 ps)
    scan-check: pass
    own checks: OPEN (5 passed, 2 open, 0 failed)

``check-clock`` printed::

    clk slow     insertion   309.9 to   349.2 ps  skew   39.3 ps  (limits 350 and 40)
    clk typical  insertion   236.7 to   269.2 ps  skew   32.5 ps  (limits 350 and 40)
    clk fast     insertion   196.5 to   228.4 ps  skew   31.9 ps  (limits 350 and 40)

``check-cells`` counted 127,071 instances, 4.1% of them SLVT, a starting
utilization of 52.0% and a final one of 55.2%. The 1,458 reserved M7 tracks
were clear. 99.8% of the 1,000 worst ends came within 50 ps of their
global-route estimate, and the stage losses at the 95th percentile were
220.6, 68.1, 22.0 and -5.9 ps against margins of 100, 70, 40 and 25 ps. The
scan shift passed on 16 chains of 19,698 flops.

3. Sign-off
===========

The sign-off step (``signoff run signoff/ldpc_codec.toml --out
build/signoff/full -j 12 --record``) printed, in short::

    PASS  electrical   13 of 13 items passed, 1202 s
    PASS  slack        36 of 36 items passed, 1207 s
    PASS  ir           2 of 2 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1773 s
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 2151 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldpc_codec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its report gave:

==================================  =================
Figure                              Run 035
==================================  =================
setup slack, ``func``, SS           +62.8 ps
hold slack, ``func``, SS, TT, FF    +32.4, +20.8, +8.1 ps
setup slack, ``shift``, SS          +276.4 ps
static IR drop, VSS and VDD         2.79% and 2.44%
power at TT, workload               122.39 mW (clock 7.47 mW)
port skew of ``clk``                11.6 ps
cell area                           17,787 um2
wire length                         1,556,403 um
DRC and router violations           0 and 0
lines, branches, mutants            99.3%, 95.6%, 28 of 30
==================================  =================

``runs/signoff.csv`` is this run's record. The two surviving mutants are
those of run 028 (survivors 8 and 29).

4. Layer RC fit of this layout
==============================

``make rc-fit`` with ``FIT_ROWS`` set was run on a copy of this layout
(run 034's trial B, the same final DEF), writing its fit outside the
repository. Applied to this layout's 61,857 nets, the committed fit gives
capacitances that differ from this layout's own fit by 0.91% at the median
and 3.17% at the 95th percentile, the comparison that
``scripts/fit_spread.py`` makes in its third table, here made with the
committed fit's figures per layer. That lies within the bound of run 031
(under 1% and 4.1%), so the committed fit stands. Per layer, the fits differ
by -1.6, +2.9, +0.6, -3.4, +4.2 and -4.5% on M2 to M7, within the spread
between layouts that run 031 found (up to 5.7%).

5. Hand-off views
=================

``make views`` and then ``make views-check`` ran in the same clone after the
sign-off. The views were written (GDS, LEF with 930 signal pins, Liberty at
SS, TT and FF, each from sign-off's extraction of its corner in a session of
its own, netlist, SPEF and the SDC of both modes). The read-back printed::

    lef: pass
    liberty: pass
    gds: pass
    timing_ss: pass
    timing_ff: pass
    slack: FAIL (log build/views/check/slack.log)

and ``slack.log`` held::

    check    corner read-back ps  sign-off ps difference
    hold     FF             8.08         8.08      +0.00
    setup    FF           250.43       256.49      -6.06
    hold     SS            32.40        32.40      -0.00
    setup    SS            62.81        62.81      -0.00
    FAIL setup at FF is -6.06 ps from sign-off's, over 5.0 ps

The read-back's worst setup path at FF starts at the input ``dec_ready`` and
ends at ``u_decoder.u_output.port_q[85]``. The SDC view carries the port
budgets as evaluated against the tree at SS, which is the likely cause of the
difference at FF on an input-port path; it was not traced further, and the
check stays failed, as a listed miss. Run 029's read-back had come within
3 ps on the layout of run 028. The models' worst hold without the input
driver was +25.53 ps at SS, +13.99 ps at TT and +4.42 ps at FF.
