====================================================================
031 Layer RC fit settled; the clock tree built on it, eight trials
====================================================================

1. Cause
========

The committed layer RC is still the fit of run 013, from a layout before the
RTL freeze. Run 030 fitted it to the release layout of run 029 (fit 1) and
built the block with that fit, which missed skew and insertion at SS. This run
fitted the layout of run 030 again (fit 2), built the block with fit 2, and
then fitted the layouts built with fit 2, to see whether the fit settles, and
tried to close the clock targets on the layouts that fit 2 gives.

Every trial ran the whole flow at eight threads on a working copy of commit
``fa1366e`` with an empty build folder, or repeated the later stages of such a
build from the stage named. The skews are ``check-clock`` on OpenRCX
extraction of the final DEF, the losses and the correlation are
``check-slack``, and the overflow is that of the global-route stage. Sign-off
was not run on any trial. The files that make each trial from the committed
tree are in ``runs/031-trials`` (section 6).

2. The fit
==========

``scripts/fit_layer_rc.py`` now keeps the rows it fits (each net's length on
M2 to M7, its vias and its extracted resistance and capacitance) where
``FIT_ROWS`` names a file, and ``scripts/fit_spread.py`` compares the fits of
several layouts from such files. It was run on four layouts: the release
layout of run 029 (built with the fit of run 013), that of run 030 (built with
fit 1), and those of trials A and E below (both built with fit 2). The fits'
capacitance in fF/um:

=======  ======  ======  ======  ======  ======  ======
Layout   M2      M3      M4      M5      M6      M7
=======  ======  ======  ======  ======  ======  ======
029      0.1624  0.1440  0.1729  0.1639  0.1801  0.1767
030      0.1612  0.1471  0.1729  0.1617  0.1862  0.1748
A        0.1628  0.1420  0.1735  0.1708  0.1793  0.1829
E        0.1637  0.1435  0.1728  0.1702  0.1792  0.1815
=======  ======  ======  ======  ======  ======  ======

Fit 2 is the row of run 030. The resistance of every layer moved by under
0.1% between the four fits. Within one layout a layer's figure is settled to
0.4 to 2.1% (two standard deviations over 20 bootstrap draws of its nets),
but between the four layouts M3, M5, M6 and M7 differ by 3.5 to 5.5%: the
layouts themselves differ, not the fit's precision.

What a fit predicts for the nets moves far less than its layers do. Against
each layout's own fit, another fit moves the predicted capacitance of that
layout's nets as below (``scripts/fit_spread.py``, median and 95th percentile
of the change):

=====================================  ========  ================
Fit, on the nets of                    Median    95th percentile
=====================================  ========  ================
fit 1 (029) on 030, and 2 on 029       0.5%      2.0%
fit 2 (030) on A and on E              0.8-0.9%  3.8-4.1%
fit of A on E, and of E on A           0.3%      0.9%
=====================================  ========  ================

The two layouts built with fit 2 give fits that agree within 0.3% at the
median and 0.9% at the 95th percentile, and both lie within 0.9% and 4.1% of
fit 2. Each of the four fits brings 39.0 to 40.6% of any of the four layouts'
nets within 10% of extraction, so none predicts better than another. The fit
has settled: a further refit moves a net's estimated capacitance by under 1%
at the median and 4.1% at the 95th percentile, which the record takes as its
bound. How far that moves the correlation table was not measured by a
rebuild; in trials A, B and D, built with fit 2, 98.8 to 100.0% of the 1,000
worst ends lay within 50 ps at global route.

3. Trials
=========

=====  ===============================================================
Trial  Change against the committed flow
=====  ===============================================================
A      fit 2 in ``tech/asap7_rc_fit.tcl``
B      A, and each SRAM clock pin's leaf moved beside the pin after the
       tree (``macro_leaves_after_tree.tcl``), from A's placed database
C      B, with the placement margin at 85 ps and the clock tree margin at
       50 ps
D      B, with the placement margin at 70 ps
E      D's placed database, with a buffer beside each SRAM clock pin
       before the tree (``macro_leaves_before_tree.tcl``) in place of
       B's move after it
F      E, and clock gate copies for loads far from their region
       (``clone_gates_far_loads.patch``)
G      D, and each moved leaf sized, once the clocks are propagated on
       the placement's estimate, so that its SRAM pin arrives nearest
       the registers' mean at SS (``macro_leaves_after_tree_sized.tcl``)
H      G, and F's clock gate copies for far loads
=====  ===============================================================

=============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ======
Figure                         A            B            C            D            E            F            G            H            Target
=============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ======
tree builder's latency, ps     276.8-291.9  276.8-291.9  347.1-362.1  292.9-309.4  293.2-306.1  315.4-331.0  292.9-309.4  276.8-291.9  \-
tree levels                    10           10           11           9            9            13           9            9            \-
skew of clk, SS, ps            34.5         34.2         42.1         43.9         40.6         45.3         41.9         42.7         40
skew of clk, TT, ps            37.1         35.4         \-           \-           35.8         42.4         36.1         33.7         40
skew of clk, FF, ps            41.5         39.5         \-           \-           37.9         45.5         39.0         34.6         40
insertion, SS, ps              296.8        294.4        380.9        319.4        318.9        345.1        315.9        303.6        350
ends within 50 ps (grt)        100.0%       99.9%        \-           98.8%        72.5%        99.8%        99.4%        100.0%       95%
placement 95% loss, ps         67.6         65.7         \-           52.2         57.3         60.8         54.7         84.6         margin
placement margin, ps           60           60           85           70           70           70           70           70           \-
clock tree 95% loss, ps        38.2         36.6         \-           16.9         26.5         24.2         20.7         40.3         40
global route 95% loss, ps      21.8         3.3          \-           -4.1         56.2         26.1         44.8         43.3         25
floorplan 95% loss, ps         274.9        274.5        \-           205.8        240.7        251.7        218.4        288.1        100
worst extracted setup, SS, ps  +54.8        +52.1        \-           +49.3        +45.5        +67.0        +47.3        +68.0        0
global-route overflow          12           7            13           17           10           10           11           17           0
=============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ======

A dash marks a check that was stopped once the trial had failed. Detailed
routing left no violation in any trial.

4. Diagnosis
============

**Skew at FF (A).** At FF the latest pins were SRAM clock pins, up to
201.9 ps against 192 ps for the latest register. The tree builder gives each
SRAM pin a leaf of its own and balances it at SS, but placed eleven of those
leaves 12 to 38 um from their pins: the wire into the 25 fF pin took 6 to
14 ps at every corner, while the cells above it are about a third faster at
FF. The check-state SRAMs of column C have their clock pin on the west edge,
beside the blocked strip of column B, so no free place lies within 35 um of
it.
Moving the other twelve leaves beside their pins after the tree (B) brought
FF to 39.5 ps on A's tree.

**Placement margin (A, B).** With fit 2, 95% of the worst ends lost 65.7 to
67.6 ps from the placement estimate, against the 60 ps margin; the losses of
runs 028 and 030 were 56.7 and 83.2 ps. The largest losses were lane
``update_r`` and check-state write-data registers, whose clock tree estimate
(placement wires) lost about 40 ps and whose global-route estimate lost none.
By the rule of the technology set-up the margin must then rise. At 85 and 50
ps (C) and at 70 ps (D) the placement moved, and the new trees missed skew.

**Skew at SS (C to H).** Each new tree set its latest pin through one
structure. In C the builder made an eleven-level tree, 70 ps slower than A's
on a placement that differs only in its repair. In D the pin of the first
v2c SRAM, whose leaf had been moved from 15.8 to 6.1 um of it after the
tree, came 6 ps after every register (319.4 ps); that leaf's parent reaches
it over about 98 um of wire and drives three other SRAM leaves as far apart.
Its arrival before the move was not measured, but a leaf moved after the
tree is no longer where the builder balanced it. E placed a buffer beside
each SRAM pin before the tree, so that the builder balanced them; its latest
pin was then one register, ``u_llr_map.beat_table[1]``, 94 um east of the
copy of the soft-input clock gate that drives it, alone on a BUFx4 leaf and
4.2 ps after the next pin. F gave such far loads gate copies of their own (7
copies), and the builder made a thirteen-level tree that missed at every
corner. G kept D's tree and sized
the twelve moved leaves on the placement's estimate (five changed their cell); no
SRAM pin was then among the twelve latest at SS, and the latest was again
``beat_table[1]``, 3.4 ps after the next pin. H added F's gate copies
for far loads to G (61 copies, 7 of them for far loads); its tree had nine
levels and met skew at TT and FF (33.7 and 34.6 ps), with the SRAM pins at
283.4 to 295.1 ps at SS, inside the registers' range, but at SS the
check-state write-data registers of word 1 arrived 5 ps after the 99.9th
percentile (303.6 ps) and the generator-data registers of the register file
came earliest (260.9 ps), and the placement, clock tree and global-route
losses all rose over their margins. G's global-route loss rose to
44.8 ps at the 95th percentile, against D's -4.1 ps: 85 of its 100 largest
losses were encoder codeword-output registers, and the largest, 49 to 114 ps,
encoder accumulator registers. The path read to the largest starts at the
``enc_data[62]`` port; its two buffers were BUFx2 in the global-route
database and hold cells (HB1xp67 and HB2xp67, 206 and 149 ps) on the final
layout, so here too the hold repair on the routed layout padded a port path.
A port's budget counts from the clock arrival of a reference register that
the SDC picks at the mean arrival, so how much hold padding a port path needs
moves with each tree; re-reading the SDC on the extraction moved that path's
slack by under 1.5 ps in G and in the release layout.

**Correlation in E.** 266 of the 275 ends outside the window were
output-ring registers, whose global-route estimate lay about 60 ps above
extraction. The one path read to them starts at the ``dec_ready`` port,
and on the final layout it runs through two hold cells (HB1xp67) that the
global-route database does not hold: the hold repair on the routed layout
padded the port path after the estimate was made. F, with the same SRAM
buffers, had 99.8% of the ends within the window.

**Tree settings.** On the placed databases of A and C, the tree builder's
latency moved with its settings as below (the builder's own report, before
routing):

========================================  ==============  ==============
Setting of the tree                       On A            On C
========================================  ==============  ==============
as committed                              276.8-291.9 ps  347.1-362.1 ps
slew aim of 65 ps, not 55                 314.0-330.6 ps  289.3-308.1 ps
slew aim scaled by 0.8 / 0.6              306.6-320.5 ps  305.1-317.9 ps
tree cells at most 60 um apart            304.8-320.6 ps  305.1-327.1 ps
slew aim of 45 ps                         292.2-312.1 ps  \-
clusters of 16 sinks                      288.7-310.6 ps  \-
tree cells BUFx16f and BUFx24             337.2-359.5 ps  \-
no inverters, or wider spacing (each)     276.8-291.9 ps  \-
========================================  ==============  ==============

No setting lowered the latency on both placements, so none was taken. The
router's own repair of the routed tree, judged by skew, was tried on D: its
first round raised its skew of ``clk`` from 40.5 to 50.4 ps and was undone.

5. Decision
===========

The fit has settled (section 2), but none of the eight layouts built with it
meets every target that the release layout of run 029 meets, so the
committed fit stays that of run 013 and the flow stays as released. The
layouts differ from each other by more than any one change explains: the
trees' latency spans 277 to 362 ps and their skew at SS 34.2 to 45.3 ps
between trials whose inputs differ by a margin or a hook. Of the structures
found, the SRAM leaves are handled by moving and sizing them after the tree
(B, G, H): in G and H no SRAM pin was among the latest at SS; a
lone register far from its gate copy (E, G) and the global-route estimate of
some paths (E, G) remain. The next step is a short branch for such registers
that does not deepen the tree, or a skew repair of the routed tree on the
project's own measure, with the hold padding of port paths after routing
(E, G) foreseen before global routing or kept within its margin.

6. Files
========

``runs/031-trials`` holds what makes each trial from commit ``fa1366e``:

* ``asap7_rc_fit_run030.tcl``: fit 2, written by ``scripts/fit_layer_rc.py``
  from the final DEF of run 030; copied to ``tech/asap7_rc_fit.tcl`` (A).
* ``after_tree_hook.patch`` with ``macro_leaves_after_tree.tcl``, copied to
  ``flow/macro_leaves.tcl`` (B, C, D).
* ``before_tree_hook.patch`` with ``macro_leaves_before_tree.tcl``, copied to
  ``flow/macro_leaves.tcl`` (E, F).
* ``clone_gates_far_loads.patch`` (F, H).
* ``after_tree_sized_hook.patch`` with ``macro_leaves_after_tree_sized.tcl``,
  copied to ``flow/macro_leaves.tcl`` (G, H), on a copy of D's build; G's
  tree builder reported D's tree again, figure for figure.

The margins of C to G are the ``stage_margins`` list of ``tech/setup.tcl``.
