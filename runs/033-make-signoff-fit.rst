===================================================================
033 make signoff of commit b463e3c, the layout with the settled fit
===================================================================

1. Run
======

A fresh clone of commit ``b463e3c`` with an empty build folder ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS="--record --release"

The flow to GDS took 14 minutes, the pictures 2 and the project's own checks
34, beside other runs on the machine's other cores. The sign-off step then
stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since the command writes the record and applies the release bars only in
separate runs, and the target exited 1 (make's status 2). The sign-off command
was then run by hand on the same build and clone, ten minutes later, as the
target runs it but with ``--record`` alone::

    signoff run signoff/ldpc_codec.toml --out build/signoff/full -j 12 --record

The machine stopped about 45 minutes into that run, with the build folder
lost, so the run gave no sign-off report. No release run was made.

2. Layout
=========

The placed and final DEFs came out byte-identical to those of run 032's trial
M, which the working copy of run 032 had also rebuilt from an empty build
folder. The pictures in ``doc/images`` were drawn by this run.

3. Project's checks
===================

The own checks printed::

    reset-check: pass
    check-clock: pass
    check-cells: pass
    check-reservation: pass
    check-overflow: OPEN (own_grt_overflow: 11 tracks)
    check-slack: OPEN (own_stage_margins:floorplan: floorplan: 95% loss 230.6 ps, worst 74.4 ps, margin 100 ps)
    scan-check: pass
    own checks: OPEN (5 passed, 2 open, 0 failed)

Skew of ``clk`` was 38.5, 33.8 and 37.4 ps at SS, TT and FF, insertion at SS
274.1 to 312.5 ps, starting utilization 52.0% and the SLVT share 6.1% of
126,289 instances, the 1,458 reserved M7 tracks clear, 99.6% of the 1,000
worst ends within 50 ps of their global-route estimate, and the scan shift
passed on 16 chains of 19,698 flops. The placement, clock tree and global
route margins were met (58.4, 21.7 and -7.7 ps of loss against 70, 40 and
25 ps); the floorplan margin (230.6 ps against 100) and global-route overflow
(11 tracks) are open under their rows of ``signoff/pending``.
``runs/stage_margins.rst`` and ``runs/slack_correlation.rst`` are this run's.

4. Sign-off
===========

None: the target's sign-off step was refused, and the run by hand was cut
off before it wrote a report. Its log, lost with the build folder, had shown
ten checks passed when it was last read; a check of a run that did not finish
is not taken as a result. Run 034 is the ``make signoff`` of this layout with
``--record`` alone.

5. Hand-off views
=================

Not built from this run's layout (its final database was lost).
