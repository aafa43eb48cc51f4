====================================================================
034 make signoff of commit fc9cffe: IR drop and one slew at sign-off
====================================================================

1. Run
======

A fresh clone of commit ``fc9cffe`` (the flow of commit ``b463e3c`` and
notes) with an empty build folder ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

The layout and the pictures came out as in run 033 (pictures byte for byte),
and the own checks printed the same lines as there: five passes and the two
rows of ``signoff/pending`` open. The sign-off step ended with::

    SIGNOFF FAIL ldpc_codec (not signed off): 25 passed; failed: ir, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the target exited 1 (make's status 2). Setup slack was +44.5 ps at SS
and hold slack +10.7 ps at FF, both in ``func``; power was 121.27 mW. The
record that the run wrote was not committed, since the layout was not kept.

2. Failures
===========

Sign-off printed::

    FAIL  electrical   11 of 13 items passed, 902 s
            fail slew/func/SS: 1 pins over; worst u_decoder.u_llr_map.u_soft_gate.u_icg_copy4_branch3/SE 0.3496 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_decoder.u_llr_map.u_soft_gate.u_icg_copy4_branch3/SE 0.3496 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1792 s
            fail drop/VSS: 3.0804 % (at most 3), 21.6 mV at clkbuf_leaf_62_clk (38.34, 95.58)

Neither had been judged on this flow before: run 032 ran the own checks on
trial M alone, and run 033's sign-off was cut off.

2.1 Slew
--------

``u_icg_copy4_branch3`` is the gate copy that the routed clock leaf mend of
run 032 puts beside a lone register (``tools/routed_leaves.tcl``). The copy
keeps its original's enable and test-enable nets. In the final database it
stood at (209.0, 153.4) um, its original at (120.6, 143.9) um, and its
test-enable net was driven by a BUFx5 at (85.0, 163.6) um with ten other
loads; the wire to the copy was the long one. The routed repair, which
mends slew, had already run when the mend added the copy, so nothing
repaired that wire.

Fix (``tools/routed_repair.tcl``): slew, capacitance and hold are repaired
once more after the mends, with the same call as before them.

2.2 IR drop
-----------

Sign-off's drop map (``ir/VSS.voltage.csv``) was read by 10 um bins. The six
worst VSS bins all lay at x = 30 to 50 um, on the rows just east of column A
(3.08, 2.96, 2.90, 2.81, 2.76 and 2.74%); the worst VDD points (2.55%) lay at
x = 121 to 122 um, at the row ends beside column B's west edge. The worst
cells are the first cells of their rows, beside the row-end cells. The M5
straps of each net stand every 10.75 um (28 reserved-track periods), and
column A's macros end at x = 35.4 um, so the rows there start at
x = 37.4 um, while the first VSS strap over them stood at x = 45.3 um
(the one at 34.5 um lies over the macro, where no row reaches it). Those
rails were thus fed from one end, 7.8 um away, through M1 and M2 rails of
18 nm, at 70 and 46 ohm/um. Run 028's layout, on the same grid, read 2.84%
at worst; this layout's placement put a clock leaf buffer and posterior
registers on those rail ends.

Fix (``flow/pdn.tcl``): where a row ends at a macro and a net's nearest
strap on the row's side stands more than 3 um from that end, the net gets
one strap more, centred within 3 um of the end, on the straps' landing grid
(so that check-reservation holds) and at least 0.6 um from every other
strap. The regular straps are unchanged (``-starts_with GROUND`` states the
order that the grid already had).

3. Trials
=========

Both trials were built from copies of this run's build folder at eight
threads, as the flow pins them.

Trial A: the routed repair alone. Placement, tree and global route came out
as in this run. The mends were the same three (a split of
``clkbuf_leaf_4__023160__copy5``, a split of ``clkbuf_leaf_49_clk`` and the
branch copy above); the second repair read one pin over its limit, and its
second round left none. ``signoff run --only electrical`` passed (13 of 13
items).

Trial B: the routed repair and the straps at the row ends. The grid stage
added seven straps::

    VDD strap at x = 122.128 um for the row end at 122.256 um, whose nearest was 7.0 um away
    VDD strap at x = 166.288 um for the row end at 163.566 um, whose nearest was 5.5 um away
    VSS strap at x = 209.296 um for the row end at 207.630 um, whose nearest was 9.8 um away
    VDD strap at x = 207.952 um for the row end at 207.630 um, whose nearest was 4.4 um away
    VSS strap at x = 257.680 um for the row end at 258.876 um, whose nearest was 9.2 um away
    VDD strap at x = 256.336 um for the row end at 258.876 um, whose nearest was 3.8 um away
    VSS strap at x = 37.456 um for the row end at 37.422 um, whose nearest was 8.0 um away

The placed DEF differed from this run's, and so did the tree. Global-route overflow stayed at 11 tracks, on
edges at column A's pin edge, at and beside column B's macros and over a
check-state macro, as in this run. One leaf mend was kept (a split), three
were taken back, and the second repair found nothing to do. The own checks
gave:

=================================  ==============================  =========
Check                              Trial B                         Run 034
=================================  ==============================  =========
skew of clk at SS, TT, FF          39.3, 32.5, 31.9 ps             38.5, 33.8, 37.4 ps
insertion at SS                    309.9 to 349.2 ps               274.1 to 312.5 ps
instances, SLVT share              127,071, 4.1%                   126,289, 6.1%
utilization (start 52.0%)          55.2%                           55.0%
M7 reservation                     pass                            pass
global-route overflow              11 tracks (open)                11 tracks (open)
correlation, 1,000 worst ends      99.8% within 50 ps              99.6%
floorplan margin, 95% loss         220.6 ps of 100 (open)          230.6 ps
placement, tree, global route      68.1, 22.0, -5.9 ps of          58.4, 21.7, -7.7 ps
                                   70, 40, 25
=================================  ==============================  =========

``signoff run --only ir,electrical`` passed both: the worst VSS drop was
2.79% at (37.67, 174.96) um and the worst VDD drop 2.44% at (43.44,
169.29) um. The worst VSS point still lies on column A's row ends, beside
the new strap, so the rail stubs were one cause there and not the only one;
the margin left is 0.21% of the supply.

Trial B is kept: commits ``331cd63`` (grid) and ``fa9d07e`` (routed
repair). Its clock margins are thin: 0.7 ps of skew at SS and 0.8 ps of
insertion delay at SS. Run 035 is the ``make signoff`` of these commits.
