===========================
023 Global-route overflow
===========================

1. Cause
========

The first global route of run 019 ended with 4 tracks of overflow on 4 gcell
edges, all vertical, in column L at x = 109 to 119 um and y = 166 to 174 um,
just north of the gap between the second and third message macros of column B.
The usage was one track over a capacity of 18 to 27::

    comment: capacity:27 usage:28 congestion:1
    bbox = (113.4300, 167.0100) - (114.0000, 167.5800) on Layer -

Timing repair after the route did not add to it, and detailed routing found
free tracks and left no marker. The 20 to 33 vertical nets through each edge
belong to the message buffer, the check state, the lanes and their LLR
look-ups, whose registers crowd the pin edge of column B's message macros. The
cells there stand at 50 to 65% of the area, the placement density.

2. Attempts
===========

=======================================================  =========  =================================
Attempt                                                  Overflow   Where
=======================================================  =========  =================================
run 019, as committed                                    4 tracks   column L beside column B's gap
placement aims at 90% of route capacity, not 100%        5 tracks   over column C, pin edges of A
                                                                    and B, column L
50 rounds of the global router, not the flow's 30        4 tracks   the same 4 edges
the cell-free strip beside column B 8 um wide, not 4     9 tracks   column L, 6 to 16 um further west
=======================================================  =========  =================================

The placement's routability target moved the overflow from column L to the
edges of the macro columns. The router's own default of 50 rounds ended on the
same 4 edges after the 30th round. A wider strip beside column B gave the buses
that cross column B's gaps more room to turn, but it pushed the lanes' cells
west into a denser column L, and the overflow followed them. None was kept.

The closure layout (run 022) came out at 16 tracks, at the pin edge of column
B and in column L beside it, with the same settings of placement and routing
and only the layer RC and the clock tree changed. Over the layouts of runs
019 to 022 global routing ended between 4 and 25 tracks, on different edges
each time, and detailed routing always left no marker. The flow of run 018,
to which the closure went back (run 025), ends at the 4 tracks of run 019. The
overflow is a global-route miss of one track on an edge, spread over the pin
edges of the macro columns and the lane column, and it stays open in
``signoff/pending``.
