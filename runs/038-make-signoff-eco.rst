================================================================
038 make signoff of commit 1f4433d: the ECO signed off, recorded
================================================================

1. Run
======

A fresh clone of commit ``1f4433d`` with an empty build folder ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It took 50 minutes and exited 0. The frozen flow rebuilt its final DEF with
SHA-256 ``9099204ec45cc71b...``, as in run 037, and the ECO of run 037's
trial C then added 29 cells and removed 17::

    [INFO FLW-0979] ECO: 4 of 16 boundary nets taken at a nearer copy: ...
    [INFO FLW-0975] ECO: 29 cells added, 17 cells removed: ...
    [INFO FLW-0978] ECO layout: setup 50.70 ps, hold 12.13 ps, 0 slew and 0 capacitance violations

No repair ran. The pictures in ``doc/images`` are this run's, of the ECO's
layout.

2. Project's checks
===================

The own checks printed::

    reset-check: pass
    check-clock: pass
    check-cells: pass
    check-reservation: pass
    check-overflow: OPEN (own_grt_overflow: 11 tracks, row at 11 tracks)
    check-slack: OPEN (own_floorplan_margin: floorplan: 95% loss 220.6 ps, margin 100 ps, row at 220.6 ps)
    scan-check: pass
    own checks: OPEN (5 passed, 2 open, 0 failed)

The reset X check ran on the patched RTL, and the clock, cell, reservation
and scan checks on the ECO's layout. ``check-clock`` read skew of 39.3, 32.5
and 31.9 ps at SS, TT and FF and insertion at SS of 309.9 to 349.2 ps,
``check-cells`` 127,083 instances with 4.1% SLVT and 55.2% utilization, and
the scan shift passed on 16 chains of 19,698 flops. Overflow, correlation and
stage margins judge the frozen flow's estimates; their tables in ``runs/``
came out unchanged.

3. Sign-off
===========

The sign-off step (``signoff run signoff/ldpc_codec_eco.toml --out
build/signoff/full -j 12 --record``) printed, in short::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  frozen       7 of 7 items passed, 416 s
    PASS  slack        36 of 36 items passed, 664 s
    PASS  rtl          6 of 6 items passed, 811 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  routing      6 of 6 items passed, 1805 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldpc_codec-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change of ports, pins, outline or clock tree, no moved
cell, and the 17 listed removals; ``equiv`` proved all 19,702 registers and
313 outputs equal to the patched RTL's netlist, and ``rtl`` to the patched
RTL. The figures are given below against run 035, the frozen layout's.

==================================  =====================  =====================
Figure                              Run 035                Run 038
==================================  =====================  =====================
setup slack, ``func``, SS           +62.8 ps               +62.8 ps
hold slack, ``func``, SS, TT, FF    +32.4, +20.8, +8.1 ps  +32.4, +20.8, +8.1 ps
setup slack, ``shift``, SS          +276.4 ps              +269.2 ps
static IR drop, VSS and VDD         2.79% and 2.44%        2.79% and 2.44%
power at TT, workload               122.39 mW              122.39 mW
cell area                           17,787 um2             17,788 um2
instances after routing             127,071                127,083
wire length                         1,556,403 um           1,556,547 um
nets routed again                   -                      81
DRC and router violations           0 and 0                0 and 0
lines, branches, mutants            99.3%, 95.6%, 28/30    99.3%, 95.6%, 28/30
==================================  =====================  =====================

The shift-mode figure is ``rst_n``'s 1 ns path through the reset bypass mux,
whose tree now carries one more load at a leaf (30.1 ps lost in run 037's
trial B, 7.2 ps here). ``runs/signoff.csv`` now holds this run's rows for
``ldpc_codec-eco`` beside run 035's for ``ldpc_codec``.

4. Hand-off views
=================

In the same clone, ``make views views-check`` then wrote the views of the
ECO's layout and read them back in 3 minutes. All six checks passed::

    views_timing SS setup 62.81 hold 32.40
    views_timing FF setup 259.62 hold 8.08
    setup    FF           259.62       256.74      +2.88
    compare_slack: passed, 4 figures within 5.0 ps

On run 035's views the setup read at FF was 6.06 ps from sign-off's and
failed that check; the cause was not traced, and this layout differs from
run 035's only by the ECO.

5. Not checked
==============

The bench's 64-lane runs of the patched RTL were simulated apart from
sign-off (run 037). The frozen layout's own sign-off was not run again.
