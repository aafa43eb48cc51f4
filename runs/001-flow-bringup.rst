=====================================
001 Flow bring-up on a stand-in design
=====================================

1. Cause
========

The floorplan, scan and placement scripts were first run on a stand-in netlist
with the block's ports, its 14 SRAM macros and about 19,000 cells, before the
RTL existed. The stand-in was never committed.

2. Findings and fixes
=====================

The scan swap with ``swapMaster`` was refused for every flop, because the scan
twin has two more pins than the flop::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R

Each flop is now replaced by a new instance of the twin under the same name,
with the same connections and place.

Detailed placement stopped on taps and endcaps that the tap step had put into
the rows of the 10 um channel between columns B and C, under its blockage::

    [WARNING DPL-9532] 1606 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The rows inside the channel are now cut when the blockage is made, so no cell
of any kind stands there. Macros in a column were first stacked on a 2.16 um
grid, which left 0.72 um gaps between them. They now abut on the 0.048 um M4
pitch, which keeps their pins on track.

Timing of ``scan_en`` at the core period, which the flow mode needs for hold
repair on the shift paths, made a 20-stage buffer tree the worst path. Its
setup is now checked over the 10 ns shift period.

3. Results
==========

The table gives the last stand-in run.

=================  ===========
Figure             Stand-in
=================  ===========
stage reached      placement
placed cells       24,928
core               238 x 238 um
scan chains        15 x 390-391, 1 x 69
setup WNS          -0.6 ps (``scan_en``, since fixed)
=================  ===========

The floorplan check passed on this run except for utilization (48.9%), which
the stand-in's small cell area and the 234 um tall macro columns set.
