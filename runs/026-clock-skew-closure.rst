==================================================================
026 Skew of clk at SS: gate copies, tree estimates, routed hold
==================================================================

1. Cause
========

Run 025 ended at 57.6 ps of skew of ``clk`` at SS against 40 ps (TT 37.8 and
FF 36.8). Run 020 had found two causes. The tree was balanced against the M5
values of the layer RC on every clock wire, so the east half came 30 to 45 ps
early after routing; reading the kit's extraction rules before the tree cured
most of that. The latest arrivals then came from gated branches whose
registers lie far apart. The layout built with the rules (run 022) failed hold
at FF by 3.6 ps at sign-off on two SRAM write-data inputs, since the flow
repairs hold on the router's estimate after global routing and not after
detailed routing, so the rules were taken out again.

2. Diagnosis
============

The clock gates and the spread of their registers were read from the placed
DEF. Many gates drive registers over most of the die from wherever placement
put the gate, near the enable logic at the top of column L::

    u_decoder.u_old_gate.u_icg               1664 loads, x 38.6 to 214.8, y 60.8 to 241.7, gate at (190, 236)
    u_decoder.u_check_state.g_stage[0]...     256 loads, x 37.6 to 211.3, y 59.9 to 217.9, gate at (120, 120)
    u_decoder.u_check_state.g_wdata[1]...     256 loads, x 111.1 to 210.3, y 71.3 to 237.9, gate at (177, 238)

With the rules read before the tree and the hold repair of section 3, the
routed layout of the first trial below came to 40.7 ps at SS. Its earliest
early arrivals at SS (276.0 ps) were check-state registers of stage 4 in
column L, and its latest late ones (316.8 ps) three registers of the
check-state stage 0 that stand alone at x = 209 to 212 um, 90 um east of the
rest of that gate's registers, at the end of a long gated branch. The tree
builder reported 20.1 ps of skew for its tree, and that the clock reached a
gate 215.5 ps before its last register.

3. Changes
==========

1. **Extraction rules for the tree** (``tools/cts_estimates.tcl``, as in run
   020): the clock tree stage reads the kit's extraction rules before the tree
   is built.
2. **Hold repaired on the routed layout** (``tools/routed_repair.tcl``): after
   detailed routing the block is extracted with the kit's rules and hold is
   repaired to 10 ps at both corners, each round routed and extracted again
   and kept only if it gains. On the layout of the first trial it found 16
   ends under 10 ps, the worst at 5.8 ps on a check-state SRAM write-data
   input, inserted 4,126 hold buffers and resized 3,430 cells (0.5% of area),
   and ended at +12.5 ps by its own extraction.
3. **Copies of the wide clock gates** (``flow/clone_gates.tcl``): before the
   tree, the loads of each clock gate are split by k-means into as many
   regions as 90 um fits into their span in x times y, with 16 loads at
   least in each. The gate moves to the centre of the first region and each
   other region gets a copy of it, on the same clock, enable and test inputs,
   at its centre. The router's own option to copy clock gates was tried
   first and made no copy: the placed, tree and global-route DEFs were byte
   for byte those of the trial without it.

4. Trials
=========

Each trial ran the whole flow from synthesis at eight threads on a copy of
the flow. The skews are ``check-clock`` on OpenRCX extraction of the final
DEF, hold at FF is the func mode with the sign-off SDC on that extraction, and
the overflow is the global-route stage's.

===================================================  ======  =====  =====  ==========  ========
Trial                                                SS ps   TT ps  FF ps  Hold FF ps  Overflow
===================================================  ======  =====  =====  ==========  ========
run 025, as committed                                57.6    37.8   36.8   +8.6        4
rules for the tree, routed hold repair               40.7    36.5   40.2   +11.2       5
the same, with the router's option to copy gates     40.7    36.5   40.2   +11.2       5
rules, routed repair, gate copies at 90 um (kept)    39.6    32.9   30.5   +12.0       9
rules, routed repair, gate copies at 60 um           47.6    \-     \-     \-          11
===================================================  ======  =====  =====  ==========  ========

At 90 um the flow made 50 copies of 24 gates; the tree builder reported
15.6 ps of skew for its tree, against 20.1 ps without copies, and that the
clock reached a gate 137.4 ps before its last register, against 215.5 ps. At
60 um it made 123 copies of more gates, and the tree itself came to 20.8 ps:
with many small gated branches the builder balanced them less well, and the
routed skew rose to 47.6 ps.

The kept trial (copies at 90 um) gave, at SS on OpenRCX extraction:

========================================  ==============  ==========
Figure                                    Measured        Target
========================================  ==============  ==========
skew of clk, SS / TT / FF                 39.6 / 32.9 /   40 ps
                                          30.5 ps
insertion delay of clk, SS                268.2 to        350 ps
                                          307.8 ps
worst setup slack, SS                     +45.2 ps        0
worst hold slack, FF (func)               +12.0 ps        0
ends within 50 ps of the estimate         100.0%          95%
floorplan 95% loss                        184.9 ps        100 ps
placement 95% loss                        56.7 ps         60 ps
clock tree 95% loss                       14.7 ps         40 ps
global route 95% loss                     0.9 ps          25 ps
SLVT share                                5.8%            25%
utilization                               54.8%           \-
global-route overflow                     9 tracks        0
========================================  ==============  ==========

5. What limits it
=================

The late arrivals at SS of the kept trial lie between 285.6 and 307.8 ps, 95%
of them under 295.0 ps and 99% under 304.3 ps. The early arrival of each pin
lies 8.8 to 19.5 ps below its late one (16.0 ps for most), because the
libraries give each clock pin a range of capacitance, and the earliest early
arrival is 268.2 ps. The last 1% of late arrivals, message-pair registers at
x = 111 to 116 um and y = 163 to 172 um, sequencer registers beside them and
two check-state registers at (120, 97), set the 0.4 ps that is left. The
copies raised the global-route overflow from 5 to 9 tracks, all one track
over, at column B's pin edge and over the macros (run 027 and
``signoff/pending``).

6. Trials on the kept flow
==========================

Two more trials started from the kept flow, each a whole run at eight
threads, and neither was kept.

* **Layer RC refitted to the frozen block.** With the fit of run 019 in place
  of run 013's, placement moved, the flow made 67 copies of clock gates, the
  tree builder reported 18.9 ps, and the routed skew of ``clk`` at SS came to
  41.2 ps (insertion 295.4 to 336.6 ps), against 40 ps. Global routing ended
  at 16 tracks. The committed fit stays that of run 013.
* **M7 adjustment of 0.10 for global routing**, in place of 0.25, since the
  reserved tracks already take a third of M7 out. The overflow fell from 9 to
  8 tracks, one track over at the pin edges of columns A and B, over column
  B's macros and in the strip beside it. It was not kept.
