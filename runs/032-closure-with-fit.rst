=====================================================================
032 Closure with the settled fit: routed repair and far clock leaves
=====================================================================

1. Cause
========

Run 031 settled the layer RC fit (fit 2, the fit of run 030's layout) but
built no layout with it that met every target. Its closest trial, G (fit 2,
placement margin 70 ps, the SRAM leaves moved and sized after the tree), left
two misses:

* skew of ``clk`` at SS, 41.9 ps against 40, set by one register,
  ``u_decoder.u_llr_map.beat_table[1]``, 3.4 ps after the next pin;
* the global-route stage margin, 44.8 ps of loss at the 95th percentile
  against 25, on input-port paths padded with hold cells after routing.

This run found the cause of each, fixed it, and built the block with the
fixes. Every trial repeated the later stages of G's build (from its placed
database, which is that of run 031's trial D) at eight threads, with the
files named below; the figures are ``check-clock`` on OpenRCX extraction of
the final DEF, ``check-slack`` and the overflow of the global-route stage, as
in run 031. Sign-off was not run on a trial; run 033 runs ``make signoff`` on
the commit that holds the result.

2. Global-route loss: the routed repair used barred cells
==========================================================

The route stage of the flow sets no dont-use list (the flow's own detailed
routing script has none), so the hold repair on the routed, extracted layout
could take any cell of the libraries. In G it resized 2,567 cells and
inserted 4,155 hold buffers; its final layout held 6,687 ``HB1xp67`` and
``HB2xp67`` delay cells, of which the global-route database held none. The
``*xp*`` cells are on the technology set-up's dont-use list, taken from the
kit's. On the ``enc_data[62]`` path of run 031 two BUFx2 of the global-route
database had become HB1xp67 and HB2xp67 (206 and 149 ps at SS), which made
the encoder's accumulator and codeword registers lose 49 to 114 ps against
their global-route estimate.

``tools/routed_repair.tcl`` now sets the flow's dont-use list before the
repair (trial I). On G's routed layout the repair then resized 757 cells and
inserted 3,091 hold buffers, the final layout held no ``HB`` cell, and the
global-route loss fell from 44.8 to -5.4 ps, with the clock tree untouched
(skew 41.9, 36.1 and 39.0 ps at SS, TT and FF, as in G).

The floorplan stage has the same gap: its repair sets no dont-use list
either. Trial D's floorplan database held 11,706 ``*xp*`` cells, 16 of them
``HB`` cells, where the synthesized netlist held none, and 7,804 remain in
the final layout of this run. Signoff's checks passed such layouts (runs 028
and 029), and no fault was traced to them, but they are cells that the
set-up bars. Setting the list there changes the placement, so it was not done
in this run; it is listed in section 7.

3. Far clock leaves
===================

**The lone register at SS (G, I).** ``beat_table[1]`` stands 94 um east of the
other loads of the soft-input clock gate's copy that drives it, next to its
own fan-out. The tree builder gave it a leaf of its own beside it, at the end
of a 98 um wire from the copy's root buffer; that wire took 27.5 ps at SS.
On G's extraction, the register's arrival (derates included) was 331.7 ps
with the builder's BUFx12f leaf and 336.3 to 343.3 ps with BUFx4, BUFx8,
BUFx16f or BUFx24; the root buffer as BUFx16f or BUFx24 gave 331.9 and 334.9
ps. The wire's resistance sets the delay, not the cells.

The mend gives such a register a short branch: a copy of its clock gate
(same cell, same enable and test inputs) beside the leaf, clocked from one
of the nearest nets of the free tree on which the builder hung clock gates,
so that the copy replaces the gate's subtree above the leaf. In trial J this
was done on the placement, after the tree: the register came to 309.8 ps
against the registers' mean of 311.8 ps on the estimate, and SS met (39.2
ps), but the whole layout after the tree changed with it, FF came to 40.01
ps, and the placement and clock tree margins were missed (88.0 and 46.2 ps
against 70 and 40). The same mend made on the routed layout, with every other
cell locked, keeps the rest of the layout as it was (trial M).

**The off-centre leaf at FF (I, J).** In J the latest pins at FF were the 37
registers of ``clkbuf_leaf_49_clk``, a BUFx24 15.4 um from their centre and
up to 51 um from them: its registers came at 207.2 to 214.2 ps, and every
other register by 209.7 ps. Such long leaf wires lose less delay from SS to
FF than the cells do, as the SRAM leaves did in run 031. A leaf more than 12
um from its registers' centre is now split in two: a copy of it on the same
input drives the half of its registers that k-means puts apart, and each
stands at its half's centre.

**The mends on the routed layout** (``tools/routed_leaves.tcl``, after the
routed repair): every leaf of either kind is mended in turn, with every other
cell locked during legalization and only the touched nets routed again. A
mend is kept only if the skew of ``clk``, read as ``check-clock`` reads it
(clock latency, derates left out) on the router's own extraction with the
kit's rules, rises at neither the slow nor the fast corner by more than 0.5
ps, and hold keeps 5 ps. For the branch, each of the twelve nearest gate nets
is tried and the one with which the register arrives nearest the registers'
mean at SS is kept.

The router's extraction is only a guard here: on trial I's layout it read
37.9 and 36.7 ps at slow and fast where OpenRCX read 41.9 and 39.0, and it
ranked another register last at SS. A first form of the mends (trial K, on
J's layout) took the leaf of the latest pin by the router's own reading in
each round; on I's layout it picked a leaf that no structure singles out and
was taken back, so the mends now follow the two structures above.

Two faults of the first forms were found and fixed before trial M: the
extraction reached the timer only with ``-for_timing`` (without it the
reading stayed that of the repair's parasitics), and the branch's choice
read the register's arrival through a loop variable of the same name, so
that every net looked alike; with both fixed, the twelve nets gave the
register 252.3 to 333.9 ps in M, and ``clknet_leaf_18_clk`` 299.7 ps against
the mean of 301.4 ps. In K a split of ``clkbuf_0__023186__copy1``, a leaf
driven straight from a clock gate, read 74.5 ps of skew at slow and 1.0 ps of
hold and was taken back; why was not read.

4. Trials
=========

=====  ================================================================
Trial  Change against G (run 031)
=====  ================================================================
I      the routed repair within the dont-use list
J      I, and the lone register's branch made after the tree, before repair
K      J, and the first form of the mends on the routed layout (the
       latest leaf by the router's reading, moved or split)
M      I, and the mends on the routed layout of section 3: the commits
       ``f9c63ca``, ``db240ce`` and ``26e9397``
=====  ================================================================

=============================  ===========  ===========  ===========  ===========  ===========  ======
Figure                         G            I            J            K            M            Target
=============================  ===========  ===========  ===========  ===========  ===========  ======
skew of clk, SS, ps            41.9         41.9         39.2         39.2         38.5         40
skew of clk, TT, ps            36.1         36.1         35.2         33.7         33.8         40
skew of clk, FF, ps            39.0         39.0         40.0         38.1         37.4         40
insertion, SS, ps              315.9        315.9        315.2        315.2        312.5        350
ends within 50 ps (grt)        99.4%        99.6%        99.6%        99.6%        99.6%        95%
placement 95% loss, ps         54.7         57.7         88.0         91.0         58.4         70
clock tree 95% loss, ps        20.7         22.9         46.2         46.4         21.7         40
global route 95% loss, ps      44.8         -5.4         0.4          1.8          -7.7         25
floorplan 95% loss, ps         218.4        225.3        294.5        294.7        230.6        100
worst extracted setup, SS, ps  +47.3        +45.2        +51.3        +41.2        +45.2        0
global-route overflow          11           11           16           16           11           0
=============================  ===========  ===========  ===========  ===========  ===========  ======

FF of trial J is 40.01 ps, which ``check-clock`` fails. In M the mends split
``clkbuf_leaf_4__023160__copy5`` (7 registers, 24.8 um off their centre, into
4 and 3) and ``clkbuf_leaf_49_clk`` (37 registers, 15.3 um off, into 23 and
14), and gave ``beat_table[1]`` a copy of ``u_soft_gate.u_icg_copy4`` clocked
from ``clknet_leaf_18_clk``; the router's readings at slow and fast went
from 37.9 and 36.7 ps to 38.1 and 35.1 ps, with hold at 10.7 ps.

5. Decision
===========

Trial M meets every target that the release layout of run 029 meets: skew
38.5, 33.8 and 37.4 ps at SS, TT and FF, insertion 312.5 ps, 99.6% of the
1,000 worst ends within 50 ps of the global-route estimate, and the
placement, clock tree and global-route margins (58.4, 21.7 and -7.7 ps of
loss against 70, 40 and 25). The floorplan margin (230.6 ps against 100) and
global-route overflow (11 tracks) stay missed, under their pending rows. The
fit, the margin of 70 ps and the mends are committed, and the flow built from
them is the project's.

6. Rebuild and the fit
======================

The committed flow, run from an empty build folder in a working copy of the
commits above at eight threads, gave a placed DEF byte-identical to trial D's
and a final DEF byte-identical to trial M's, in about 13 minutes beside
other runs.

``scripts/fit_layer_rc.py`` fitted M's final layout (60,666 nets) to its
OpenRCX extraction, and ``scripts/fit_spread.py`` compared that fit with fit 2
and with the fits of run 031's trials A and E:

=====================================  ==========  ================
Fit, on the nets of                    Median      95th percentile
=====================================  ==========  ================
fit 2 (030) on M                       0.88%       3.39%
fit of M on A and on E                 0.37-0.45%  1.35-1.61%
fit of A and of E on M                 0.37-0.45%  1.36-1.64%
=====================================  ==========  ================

The fit of the final layout moves its nets' estimated capacitance from fit 2,
with which it was built, by 0.88% at the median and 3.39% at the 95th
percentile, within the bound that run 031 states (under 1% and 4.1%), so no
further refit was made. Its layers lie within 5.7% of the other fits' (M6,
between layouts), and it brings 39.8% of M's nets within 10% of extraction,
as the others do.

7. Weaknesses
=============

* The floorplan stage's repair sets no dont-use list, so 7,804 cells that
  the technology set-up bars stay in the final layout (section 2).
* The skew at SS and FF keeps margins of 1.5 and 2.6 ps. The tree builder's
  result moves with small changes before it (J against I), and the margins
  of placement and clock tree moved with it by 30 ps.
* The mends are judged on the router's extraction, which reads the skew
  3 to 4 ps lower than OpenRCX and ranks the latest pins otherwise; a mend
  that OpenRCX would judge a loss of under 0.5 ps plus that difference could
  be kept.
* The files of trials J and K were not kept: J's hook made the branch of
  section 3 on the placement, and K's first form of the mends is described
  in section 3. Trial I is the committed flow without
  ``tools/routed_leaves.tcl``.
* The split of a leaf driven straight from a clock gate read 74.5 ps in K
  (section 3), unexplained; the rule-based mends did not meet such a leaf in M.

8. Files
========

``runs/032-trials`` holds what ``check-clock`` printed for trial M at the three
corners (``check_clock_trial_m.txt``), its margin and correlation tables as
``check-slack`` wrote them, the fit of its layout
(``asap7_rc_fit_trial_m.tcl``, written by ``scripts/fit_layer_rc.py``, not
used by the flow) and the output of ``scripts/fit_spread.py`` on the four
layouts (``fit_spread.txt``).
