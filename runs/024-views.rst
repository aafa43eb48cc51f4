======================================
024 Hand-off views of the routed block
======================================

1. Cause
========

The top level takes the block as a hardened macro, so the routed layout was
written out as views by the target ``make views``, and each view was read back
by ``make views-check``. Both targets start from the final files of the flow
(``6_final.odb``, ``6_final.def``, ``6_final.gds``) and run no stage of the
flow. They were developed on a copy of the layout of run 016, and run once
more in the clean checkout of run 025, whose final DEF is byte-identical to
that of runs 016, 018 and 019. The views' SPEF comes from OpenRCX on the final
DEF, because sign-off had not yet written its own, and the read-back compares
with the recorded figures of run 018 (``runs/signoff.csv``), which are those
of this layout.

The views are listed below. They stand in ``build/views`` and are not
committed.

============================  ============================================  ==========
File                          Content                                       Session
============================  ============================================  ==========
``ldpc_codec.gds``            the flow's merged GDS                         copy
``ldpc_codec.lef``            outline, 930 signal pins, VDD and VSS on M8   router
                              and M9, obstructions on M1 to M7
``ldpc_codec_{ss,tt,ff}``     Liberty model of each corner, mode func,      router,
``.lib``                      clk and pclk                                  one corner
``ldpc_codec.v``              netlist without fillers, decaps and taps      router
``ldpc_codec_{ss,tt,ff}``     parasitics of each corner                     OpenRCX
``.spef``
``ldpc_codec_{func,shift}``   constraints of each mode, written after the   router
``.sdc``                      SDC was read at SS
============================  ============================================  ==========

2. Findings and fixes
=====================

The router's own extraction of the final database does not give sign-off's
parasitics. Timed in OpenSTA with the same netlist and SDC, it left setup at SS
10.5 ps short of sign-off after the project's ``layer_rc.tcl`` and 37.1 ps
short after the kit's ``setRC.tcl``, which shows that it reads the layer RC
set before it. OpenRCX on ``6_final.def`` with the kit's rules matched
sign-off, so ``make views`` uses it where no sign-off SPEF exists. The kit's
rules hold one model, so the three corners' SPEF files are one extraction.

==========================  ==============  ==============
Parasitics at SS            Setup WNS       Hold WNS
==========================  ==============  ==============
router, ``layer_rc.tcl``    +46.33 ps       +26.42 ps
router, ``setRC.tcl``       +19.74 ps       +26.66 ps
OpenRCX                     +56.85 ps       +26.83 ps
sign-off (run 018)          +56.85 ps       +26.8 ps
==========================  ==============  ==============

Each Liberty model was written in a session with one corner loaded, from a
copy of the SDC without ``set_driving_cell``. Without the SDC's BUFx2 on the
inputs, the model sessions' worst hold is +8.93 ps at SS, +3.10 ps at TT and
-1.59 ps at FF, against +26.8 ps at SS and +8.65 ps at FF with it. The worst
at FF runs from scan_in[6] to its chain's first flop, and the next (-0.13 ps)
into the LLR map's index register. The inputs' hold arcs carry these, and the
top's own drivers and wires must cover them.

The models keep the SDC's derates (5% on the cells and 10% on the SRAMs),
because a top's cell derate scales the model's clock-to-output arcs but not
its setup and hold arcs. The clock-to-output arcs are then derated twice at a
derated top. The model writer warned that it leaves out exceptions with
``-to``, which are the bounds and hold false paths between clk and pclk. Every
port arc of the models relates to the port's own clock (the APB ports to pclk
alone), so no arc was seen to depend on them.

The abstract blocks M1 to M6 over the die, with a window of the layer's
spacing around every pin on M4 and M5. On M7 it blocks strips between the
1,458 reserved tracks and leaves each track free with 48 nm on either side
(a 32 nm wire's half width and its spacing). The block's metal beside the
bands is of minimum width, so the strips carry a design-rule width of 32 nm.
Drawn three tracks wide, they would ask a top-level wire for the 72 nm spacing
of wide metal and close every band. In the run on the layout of run 016 the
read-back found 152 shapes of 64 nm within a band, which were the router's
min-area patches taken at twice their width (run 019). With each patch read
at its size in the DEF, the run on the layout of run 025 found no shape of the
block within a band and none wider than minimum within 72 nm of one, so the
abstract hides nothing from the top's router::

    layout M7 shapes outside the obstructions: 0, 0 on a reserved wire; wider than minimum within wide spacing of a band: 0

The read-back's band test first missed an obstruction that abutted one band
and entered the next. It now tries every band that a shape spans, and a strip
widened by 20 nm into a band fails it.

The netlist leaves out 563,367 physical-only instances (fillers, decaps and
taps) and keeps 125,699 (125,685 cells and 14 SRAMs), as the top's timing
needs. It has no supply connections. In OpenSTA, 740 drivers have no
parasitics, and all of them are CON outputs of full adders (FAx1) without a
load.

3. Results
==========

``make views`` took 6 minutes and ``make views-check`` 8 minutes, on two
cores. Every check of the read-back passed. The LEF read back as follows::

    pins: 930 signal (601 input, 329 output), 2 supply
    pins by edge: bottom M5 531, left M4 36, right M4 83, top M5 280
    VDD: USE POWER, M8 14, M9 14 shapes; layout straps M8 14, M9 14
    obstructions: M1 1, M2 1, M3 1, M4 122, M5 814, M6 1, M7 1458
    M7: 1458 reserved tracks, band 0.096 um each, 1458 obstructions, 0 of them in a band

Each pin matches the layout's pin shape, and every M8 and M9 strap of VDD and
VSS is in its pin. The GDS has one top cell, ``ldpc_codec``, whose outline is
the abstract's 279.936 x 279.840 um. Its three SRAM cells are empty, since the
kit ships no GDS of them.

The three Liberty models have the same 930 pins and arcs: 597 setup and 595
hold arcs (548 and 547 on clk, the rest on pclk) and an early and a late
clock-to-output arc for each of the 329 outputs. The table gives the figures
that differ by corner. Insertion delays are those of a rising clk at the
least input slew.

==================================  ==========  ==========  ==========
Model                               SS          TT          FF
==================================  ==========  ==========  ==========
clk minimum period                  944.5 ps    674.9 ps    580.2 ps
pclk minimum period                 669.1 ps    455.1 ps    336.0 ps
clk insertion, early to late        246-302 ps  196-233 ps  164-200 ps
worst setup in the session          +55.53 ps   +163.75 ps  +206.19 ps
worst hold in the session           +8.93 ps    +3.10 ps    -1.59 ps
==================================  ==========  ==========  ==========

The inputs scan_en and test_mode have no arc, because mode func holds them by
case analysis. rst_n and presetn have a setup arc and no hold arc.

The netlist, read in OpenSTA with its SPEF and the func SDC, gave sign-off's
setup at SS and hold at FF within 0.01 ps, and its hold at SS to the 0.1 ps
that run 017 recorded.

==========  ======  =============  =============
Check       Corner  Read-back      Sign-off
==========  ======  =============  =============
setup       SS      +56.85 ps      +56.85 ps
hold        SS      +26.83 ps      +26.8 ps
hold        FF      +8.65 ps       +8.65 ps
setup       FF      +227.90 ps     not recorded
==========  ======  =============  =============

Each check was also run once on a broken copy of the views, and failed. The
copy had an M7 strip widened by 20 nm into a band and a height of 280.0 um in
the LEF (lef and gds), a model without its header (liberty), and the router's
extraction as the SPEF at SS and FF (slack, 37.11 ps short of sign-off's
setup).

4. Not checked
==============

The slack was compared with the recorded figures of run 018, not with a
sign-off run on these files, and sign-off's own SPEF was not used. No top
level has read the views yet. The abstract was not routed against, and its
cut layers carry no obstruction. The Liberty models were not compared arc by
arc with flat timing of the netlist, and the shift SDC was written but not
timed. Both SDC files name register clock pins inside the block as the port
budgets' reference, chosen at SS, where sign-off chooses them at each corner.
The GDS was not run through DRC or LVS, and the netlist without supplies does
not serve LVS.
