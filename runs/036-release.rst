==================================
036 Release run of commit 91e9f5a
==================================

1. Run
======

Commit ``91e9f5a`` holds the record of run 035 (``runs/signoff.csv``) and the
documents brought to its figures; the flow is that of commit ``3039074``. A
fresh clone of it with an empty build folder ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

so that the sign-off inside it is ``signoff run signoff/ldpc_codec.toml
--release`` on the build that the same target made. It took 78 minutes: 12
for the flow to GDS and the pictures (beside a CI run on the same cores), 16
for the project's own checks and 50 for sign-off. The target exited 0.

2. Layout
=========

The placed and final DEFs came out byte-identical to those of run 035. The
GDS differs from run 035's only in the date stamps of its library and
structure records: ``scripts/gds_compare.py`` found all 22,679,136 records
equal once those are left out. The pictures came out unchanged.

3. Project's checks
===================

The own checks printed the same lines as run 035::

    reset-check: pass
    check-clock: pass
    check-cells: pass
    check-reservation: pass
    check-overflow: OPEN (own_grt_overflow: 11 tracks)
    check-slack: OPEN (own_stage_margins:floorplan: floorplan: 95% loss 220.6 ps, worst 63.3 ps, margin 100 ps)
    scan-check: pass
    own checks: OPEN (5 passed, 2 open, 0 failed)

4. Sign-off under the release bars
==================================

::

    PASS  electrical   13 of 13 items passed, 1414 s
    PASS  slack        36 of 36 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  ir           2 of 2 items passed, 2042 s
    PASS  routing      6 of 6 items passed, 2476 s
    PASS  clocks       16 of 16 items passed, 2987 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_codec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``release: true``. Each of its 100 figures equals run
035's but the bench's simulation time, and the record check passed on
``runs/signoff.csv`` as committed: setup +62.8 ps at SS and hold +8.1 ps at
FF in ``func``, 122.39 mW, 17,787 um2 of cells and 1,556,403 um of wire, as
in run 035. Six checks had nothing to judge: lock (no lock folder beside
the checkout), frozen (nothing is frozen), antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no hardened block)
and faults (no planted fault is listed).

5. Hand-off views
=================

Not built again: the layout is run 035's byte for byte, and run 035's record
gives its views and their read-back, whose setup at FF stays a listed miss.
