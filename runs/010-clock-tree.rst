===========================
010 First clock tree of clk
===========================

1. Cause
========

The flow was taken through the clock tree for the first time, with the tree
cells of the technology set-up, clock wires estimated on M5, the SDC read
again against the tree, and setup and hold repaired at the slow and the fast
corner together.

2. Findings and fixes
=====================

The first tree missed the insertion target of 350 ps at the slow corner by
80 ps. The clock port sat in the north-west corner, so the farthest registers
were about 550 um of wire from the root, and the tree had 9 to 11 levels. The
tree builder reported a latency of 407.2 to 430.1 ps, 22.9 ps of skew and a
largest slew of 90.9 ps at a register.

The SRAM clock pins had stayed on the tree in that run, because the query for
them asked the timer for register clock pins, which leaves macros out. They
are now found by the LEF use of their pins. With the pins taken off before the
tree and each hung on the nearest register leaf after it, three posterior
SRAMs shared one leaf 120 um away, and the SRAM clocks came 250 ps after the
registers (25 fF a pin against about 0.6 fF for a flop)::

    clk slow  insertion  391.7 to  654.0 ps  skew 262.4 ps

The fixes were, in order of the runs:

* ``clk`` enters at the middle of the west edge, which took a level off.
* The slew aim is 55 ps at the slow corner (``-max_slew``), against the
  libraries' 33 ps, which keeps typical clock pins near 40 ps.
* The clock cells are SLVT. In LVT the tree stayed at 358 to 376 ps with the
  two changes above. The clock cells are about 1% of the instances, so the
  SLVT share stays far below its cap.

Hanging the SRAMs on the tree after it was built did not work. A leaf cell
of its own beside each SRAM, fed from the net above the nearest register
leaf, still left the SRAMs 70 to 130 ps after the registers: a BUFx4 took
155 ps into the 25 fF pin, and five larger cells on one BUFx4 net gave it
63 fF and a slew of 184 ps. A tree built with the SRAM pins left on the net
put every SRAM on a leaf of its own within the registers' arrivals (264 to
284 ps, registers 246 to 288 ps, slow corner, placement wires). The SRAM pins
therefore stay on the net while the tree is built.

3. Results
==========

The table gives the tree as the tree builder reports it, and the skew and
insertion delay of ``check-clock`` at the slow corner without derates, after
the repair that follows the tree. Both include the SRAM pins.

==========================  ============  ============  ============  ============
Figure                      First tree    LVT, SRAMs    SLVT, SRAMs   SLVT, SRAMs
                                          hung after    hung after    in the tree
==========================  ============  ============  ============  ============
clock cells                 1,150         1,023         707           1,152
levels                      9 to 11       7 to 11       6 to 8        7 to 10
latency (tree builder)      407 to 430    358 to 376    283 to 313    316 to 333
largest register slew       90.9 ps       53.6 ps       54.8 ps       88.1 ps
check-clock insertion       654 ps        496 ps        406 ps        358 ps
check-clock skew            262 ps        139 ps        127 ps        39.5 ps
setup WNS after the tree    +42.5 ps      +39.3 ps      +40.9 ps      +48.0 ps
hold WNS after the tree     +10.0 ps      +9.5 ps       +8.2 ps       +10.0 ps
==========================  ============  ============  ============  ============

``check-clock`` failed as it should on each of these trees. Its first version
also failed for a wrong reason: it read the SRAM Liberty views first, whose
units (ns, pF) then applied to the SDC, so a load of 10 fF became 10 pF. The
cell libraries are now read first. The routed figures are in run 012.
