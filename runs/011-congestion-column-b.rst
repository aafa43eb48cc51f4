=====================================
011 Global-route overflow at column B
=====================================

1. Cause
========

The first global route after the clock tree ended with 1,226 tracks of
overflow against the derated capacity, 1,057 of them on M6, in a band from
x = 125 to 135 um and y = 60 to 180 um. That is the west edge of column B,
where the buses from column C come off M6 into the lanes::

    M6   1427488   533405   37.37%   3 / 0 / 1057
    [INFO GRT-9011] Tightest area (128.8, 136.8) (131.1, 139.1) um: 112% of what detailed routing can fill

The RUDY map of that placement shows the same edge, and a lighter band at the
east edge of column A.

2. Diagnosis
============

Over the macros M1 to M4 are blocked, M5 and M7 run north and south, and M8
holds the supply, so M6 is the only horizontal layer across column B. About
1,560 nets of the check-state and message macros in column C cross it there.
At column B's west edge they meet the 2,600 pin nets of column B's own five
macros and the lanes' local wiring. The overflowing cells list both kinds of
net. A global routing cell of 0.57 um holds at most 8 M6 tracks whatever the
adjustment, and it was asked for 9.

3. Fixes
========

The fixes were tried one at a time at global route, from the same tree.

* M4 and M6 keep more of their tracks (adjustments 0.15 and 0.10, the other
  layers 0.25), since their runs over the macros are long and straight. This
  took the overflow from 1,226 to 33 tracks. A further cut of M6 to 0.05 gained
  nothing, because the capacity of a cell is a whole number of tracks.
* A strip 4 um wide beyond column B's halo holds no cells, so that the buses
  turn into the lanes without the lanes' own wires. The rows are cut there, so
  no tap or endcap stands under the blockage (a partial blockage of 50% had
  stopped detailed placement on 875 endcaps under it). With it, 18 tracks.
* Column B's macros stand 8 um apart, and its rows are cut under the whole
  stack, so that the buses from column C can cross column B on M2 and M4.
  The stack is then 266 um tall, within the core of 275 um. Column C's got
  8 um gaps as well (run 012).

A first guess, that the pins of column B lay in routing cells whose centre
the macro covered so that M4 looked blocked, moved the macros by 0.43 um and
changed nothing. That change was taken out again.

4. Results
==========

The table gives the global route after the clock tree. The last column is
run 7 of record 010, with gaps in columns B and C.

=========================  ============  ============  ============  ============
Figure                     First         Adjustments   Strip         Gaps
=========================  ============  ============  ============  ============
overflow (tracks)          1,226         33            18            38
of it on M6                1,057         21            11            35
setup WNS (grt)            +27.4 ps      +16.2 ps      +17.7 ps      +56.4 ps
hold WNS (grt)             +10.0 ps      +10.1 ps      +10.2 ps      +10.0 ps
=========================  ============  ============  ============  ============

Every overflowing cell in these runs still had free tracks below the
adjustment, and the detailed router closed run 7 with no marker. The gaps
did not take the rest away. What remains, 30 to 40 tracks on M6 over the
first 3 um of column B or column C, comes from logic that the placer puts in
column E: in run 5, 728 cells of the check state and 543 of the lanes stood
east of column C, so their wires to column C's pins and to the lanes cross
column C and column B on M6. A region that keeps the check-state logic west
of column B, or column C's check-state macros turned to face east (MY), would
take these wires off M6. Both change the plan and were not tried.
