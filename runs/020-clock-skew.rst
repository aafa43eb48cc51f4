=====================
020 Skew of clk at SS
=====================

1. Cause
========

The skew of ``clk`` at SS was 59.7 ps after routing (run 019), against 40 ps.
``check-clock`` counts the latest late arrival at a register or macro clock pin
less the earliest early one, with the derates taken off. The early and late
arrivals of one pin still differ by 15 to 17 ps at SS, because the libraries
give each input pin a range of capacitance, so the late arrivals alone may
spread by about 24 ps at most.

2. Diagnosis
============

The tree builder reported its tree at 21.9 ps of skew, and that routing may add
23.5 ps. Per register, the routed arrival less the arrival estimated after the
tree was taken at SS. It was far from even over the die, as the mean of each
28 um tile shows (west on the left, north on top, in ps)::

      .     -27   -28   -20   -21   .     -36   .     -36   -36
      .     -20   -22   -20   -15   -32   -33   -35   -35   -31
      .     -21   -19   -19    -9   .     .     -36   -36   -30
      -28   -18   -18   -17    -7   .     -36   -32   .     .
      -18   -13   -18   -15    -9   .     .     -28   -44   -45
      .     -14   -19   -16    -8   .     .     -36   -39   -38
      -17   -15   -21   -17   -14   .     -48   -31   -35   -35
      .     -18   -21   -17   -11   .     .     -32   -34   -33
      -22   -14   -21   -19   -11   .     .     -35   -34   -34
      -21   .     -21   -20   -21   .     -49   -27   -36   -36

The east half, which the long trunks from the clock pin at the middle of the
west edge reach, came 30 to 45 ps earlier than estimated, and the strip of
column L beside column B only 7 to 11 ps. The tree was estimated with the M5
values of the layer RC on every clock wire, while its upper levels are routed
on M6 and M7 at twice the width under a non-default rule. The longer a branch's
trunk, the more its delay was overestimated. The latest registers were the
message-pair and check-state registers behind clock gates at x = 112 to 121 um,
and the earliest those of column E.

3. Attempts
===========

Each attempt below was a full run from synthesis on a copy of the flow. The
first five ran at four threads, and the results of the router differ between
thread counts, so only runs at eight threads compare with run 019 exactly.

======================================================  ======  =====  =====  ========
Attempt                                                 SS ps   TT ps  FF ps  Overflow
======================================================  ======  =====  =====  ========
run 019, as committed                                   59.7    38.0   33.7   4
tree repaired on the routed layout, judged by skew      \-      \-     \-     5
no non-default rule on the tree                         69.3    45.0   35.7   5
extraction rules for the estimates of every stage       53.0    47.4   45.3   22
the same, and the tree evened out before repair         48.7    35.9   36.5   25
extraction rules for the tree alone, tree evened out    40.9    34.4   36.4   5
the same at eight threads, with run 020's other trials  48.6    47.0   51.2   9
the same, with run 019's netlist and fit                44.6    36.1   33.8   17
the same from a clean checkout (run 022)                53.0    42.1   38.5   16
run 018's tree again, from a clean checkout (run 025)   57.6    37.8   36.8   4
======================================================  ======  =====  =====  ========

The last row reads OpenRCX extraction and the others the router's own SPEF,
which on one layout differ by up to 2.4 ps of skew (runs 022 and 025).

The router's repair of a routed tree, judged by skew, ran one round and took
it back: its own count went from 61.0 to 63.1 ps and hold fell to -3.9 ps. That layout was also placed with the routability target of
run 023. With the extraction rules read before the tree, the router's
estimates foretell extraction, and the routed registers of column E come about
10 ps before those of column L, where they came about 20 ps before. Read for
every stage, the rules also moved placement and its repair, and the typical
and fast corners lost their margin. Read for the tree alone they kept both,
and the committed flow now does so (``tools/cts_estimates.tcl``), followed by
the router's step that evens the tree out, which gained 1.7 ps in one layout
and nothing in the others. The row before the last kept the netlist that
synthesis had made with the layer RC of run 013, because the synthesis stamp
did not cover the layer RC. That stamp now covers it, and the last row is the
clean build of the committed flow, run 022.

4. What limits it
=================

In run 022 the tiles' mean late arrivals at SS lie within 12 ps of each other
(305 to 317 ps), and 98% of the pins within 16.4 ps (304.6 to 321.0 ps). The
skew comes from one gated branch. The check-state write registers behind the
clock gate of data word 1 stand in three groups, in column L beside column B,
north of column C and in column E, up to 100 um apart, and the builder drives
them from BUFx4 and BUFx8 leaves, whose sinks arrive at 328 to 339 ps. Without
that branch the latest pin would arrive at about 321 ps and the skew would be
about 36 ps. The tree builder can also copy a clock gate for each group of its
registers, where the equivalence check can prove the copies, which was not
tried in this run.

The layout of run 022 failed hold at FF by 3.6 ps on two SRAM inputs behind
that same gated branch (run 022), so the clock tree stage went back to that of
run 018, and skew stays open in ``signoff/pending`` with the figures of run
025. The extraction rules for the tree, with a hold repair on the routed
layout and copies of the wide-spread clock gate, are the next attempt.

5. Floorplan margin
===================

The eight-thread trial of the table (row seven) also kept a floorplan margin
of 200 ps in place of 100 ps, since the 95% loss from the floorplan's estimate
to extraction had been 186.2 ps, and widened the strip beside column B (run
023). The floorplan repair reached +198.9 ps on its estimate without wires, one
end 1.1 ps short, with 28,345 cells resized against 25,179 at 100 ps. The
loss of that layout rose with the margin, to 221.6 ps at the floorplan and
62.8 ps at placement, which then missed its 60 ps too. The extra sizing bought
slack only where wires were left out, so the margin went back to 100 ps.
