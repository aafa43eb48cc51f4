=========================================================
039 Release run of commit 6ed3010: release 1.2, with ECO
=========================================================

1. Run
======

Commit ``6ed3010`` holds the record of run 038 (``runs/signoff.csv``) and the
documents brought to its figures; the flow and the ECO are those of commit
``1f4433d``. A fresh clone of it with an empty build folder ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

so that the sign-off inside it is ``signoff run signoff/ldpc_codec_eco.toml
--release`` on the frozen layout and ECO that the same target made. It took
51 minutes and exited 0.

2. Layout
=========

The frozen layout's placed and final DEFs and the ECO's final DEF came out
byte-identical to those of run 038 (SHA-256 of the ECO's final DEF
``3b3f15822e147d4c...``). The ECO's GDS differs from run 038's only in the
date stamps of its library and structure records: ``scripts/gds_compare.py``
found all 22,682,320 records equal once those are left out. The pictures came
out unchanged.

3. Project's checks
===================

The own checks printed the same lines as run 038::

    reset-check: pass
    check-clock: pass
    check-cells: pass
    check-reservation: pass
    check-overflow: OPEN (own_grt_overflow: 11 tracks, row at 11 tracks)
    check-slack: OPEN (own_floorplan_margin: floorplan: 95% loss 220.6 ps, margin 100 ps, row at 220.6 ps)
    scan-check: pass
    own checks: OPEN (5 passed, 2 open, 0 failed)

4. Sign-off under the release bars
==================================

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 404 s
    PASS  electrical   13 of 13 items passed, 641 s
    PASS  slack        36 of 36 items passed, 646 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  routing      6 of 6 items passed, 1786 s
    PASS  clocks       16 of 16 items passed, 1959 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_codec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives ``release: true``. Each of its 105 figures equals run
038's but the bench's simulation time, and the record check passed on the
``ldpc_codec-eco`` rows of ``runs/signoff.csv`` as committed. Four checks had
nothing to judge: antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no hardened block) and faults (no planted
fault is listed). The lock check compared the locked limits with the
project's copy.

5. Not done
===========

The hand-off views were not built again: the layout is run 038's byte for
byte, and run 038's record gives their read-back. As in every run before,
the two own rows of ``signoff/pending`` stand, so the release is not a
sign-off of the block (README, section 1).
