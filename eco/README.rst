..
   ----------------------------------------------------------------------------
   README.rst : ECOs on the frozen layout
   ----------------------------------------------------------------------------

=========================
ECOs on the Frozen Layout
=========================

The RTL, testbench and layout scripts of the frozen design stay as they are,
so that ``make finish`` rebuilds the frozen layout. A change after the freeze
is an ECO on that layout, made by ``make eco-finish`` (``tools/eco.mk``) and
signed off with its own configuration, ``signoff/ldpc_codec_eco.toml``.

1. Files
========

Each ECO NAME has the files below.

=======================  ======================================================
File                     Content
=======================  ======================================================
``NAME.patch``           change of the RTL and testbench, applied to a copy
``NAME.registers``       registers whose next-state logic the change replaces
``apply_cone.tcl``       the ECO script on the routed database, for every ECO
=======================  ======================================================

2. Steps
========

The patch is applied to a copy of ``rtl/`` and ``tb/``, whose design
description points into the copy, and the copy is synthesized with the
frozen design's synthesis script. ``scripts/eco_cone.py`` writes the fan-in
of each listed register's D pin in that netlist. It stops at registers,
macros, clock gates and input ports, and at every net whose logic the frozen
netlist already has in the same structure, where the frozen layout still
holds that net's driving cell.

``apply_cone.tcl`` then works on a copy of the frozen final database. It
removes the fillers, adds the cone's cells under names that start with
``eco_NAME_``, connects the registers' D pins to them, and removes the logic
that then drives nothing. The new cells are legalized with every other cell
locked, the nets that gained or lost a pin are routed again, and the timing
is checked on the extracted layout, and repaired only where it fails, before
the fillers go back. The flow's
final report and GDS merge then run on the result.

The sign-off configuration compares the result with the frozen layout
(``[frozen]``): ports, pins, outline, clock tree and the place of every
frozen cell must be unchanged, but for the cells that the ECO removes, which
it lists. Its ``files.synth`` is the netlist of the patched RTL, and its
design description that of the patched copy, so that the equivalence checks
and the testbench judge the changed design.

3. first_beat
=============

The decoder's load count (``u_decoder.u_sequencer.load_count_q``) holds at
127 instead of wrapping to 0, so that no later beat of an error codeword of
129 beats or more is taken for its first beat (LDPC Codec Interface, sections
4.1 and 4.4). The testbench's ``framing`` run gains decoder error codewords
of 129, 170 and 300 beats, each followed by a good codeword, and encoder
codewords of 130 and 300 beats.
