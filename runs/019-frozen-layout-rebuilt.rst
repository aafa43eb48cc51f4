=============================================
019 Frozen layout rebuilt, M7 check corrected
=============================================

1. Cause
========

The closure of the frozen RTL starts from the committed flow at commit
``22058ba``, rebuilt from synthesis in an empty build folder at eight threads.
The flow took 10.5 minutes to GDS, and its README picture came out
byte-identical to that of run 018. Every own check gave the figures of runs 016
to 018: skew of ``clk`` 59.7, 38.0 and 33.7 ps at SS, TT and FF, 4 tracks of
global-route overflow, and a floorplan loss of 186.2 ps against its margin of
100 ps.

2. Findings and fixes
=====================

``check-reservation`` reported 152 signal shapes on M7 within a reserved
track's spacing, 16 nm from its wire. Each of them was a min-area patch of the
router on a kept track next to a reserved one, for example::

    NEW M7 ( 34576 30736 ) RECT ( -16 11 16 38 )

The wire decoder of the database gives a patch's point but not its offsets, so
the check took every patch as a square of twice the layer width, 64 nm wide.
The patches are 32 nm wide, and their edges stand at exactly 32 nm, the
spacing, from the reserved wire. The check now reads each patch's offsets from
the DEF text and fails where it cannot find them. It passes on this layout, and
it failed on a copy with one patch widened by 4 nm into the spacing::

    signal _020735_ M7 x 34.556-34.592 on track 34.512
    FAIL 1 shapes on reserved M7 tracks or within their spacing, 0 of them on the wire itself

The obstructions of the reserved tracks, of the wire's width, were therefore
already keeping the router at the spacing, via landings included.

The layer RC was fitted again to OpenRCX extraction of this routed layout
(60,026 nets), since the committed fit came from the layout of run 013, before
the freeze. The capacitances moved as below, and no resistance moved by more
than 0.1% but the signal average's 1.3%.

=======  ==============  ==============  ======
Layer    Run 013 fit     Run 019 fit     Change
=======  ==============  ==============  ======
M2       0.1629 fF/um    0.1619 fF/um    -0.6%
M3       0.1436 fF/um    0.1446 fF/um    +0.7%
M4       0.1738 fF/um    0.1747 fF/um    +0.5%
M5       0.1664 fF/um    0.1689 fF/um    +1.5%
M6       0.1793 fF/um    0.1830 fF/um    +2.1%
M7       0.1640 fF/um    0.1748 fF/um    +6.6%
signal   0.1656 fF/um    0.1688 fF/um    +1.9%
=======  ==============  ==============  ======

A layout built with the new fit (run 022) gave a second fit that moved no
capacitance by more than 1.4% and no resistance by more than 0.1%, so the fit
had converged. That layout failed hold at sign-off, and the committed fit went
back to that of run 013 with the flow of run 018 (run 025).

``make cell-table`` counted the placed cells of this layout by unit for the
specification (section 3): 98,091 in the units and 9,987 buffers that the
layout added, 108,078 in all.

3. Figures
==========

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
M7 shapes within a reserved band    152             0
skew of clk at SS, TT, FF           59.7/38.0/33.7  unchanged
global-route overflow               4 tracks        unchanged
floorplan 95% loss                  186.2 ps        unchanged
==================================  ==============  ==============

The sign-off command was not run on this layout, which is that of run 018.
