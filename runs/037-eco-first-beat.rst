=====================================================================
037 ECO first_beat: the load count holds at 127, on the frozen layout
=====================================================================

1. Fault
========

The decoder's load count ``u_decoder.u_sequencer.load_count_q`` is 7 bits
wide and wrapped from 127 to 0 on beat 128. Its first-beat decode
(``load_count_q == 0``) then took beat 128, and every 128th beat after it,
for the first beat of the codeword, so an error codeword of 129 beats or more
reported the rate and tag of that beat in its error beat, and the edge
look-up priming restarted. Codewords of legal length were not affected. No
run had sent more than 75 beats. The framing run now sends three such
codewords, and on the frozen RTL it printed, at 128 lanes::

    fail run/test=framing: ... error beat status 0x0180, expected 0x0334
    ... 0x025a, expected 0x0021
    ... 0x0338, expected 0x02c7
    BENCH FAIL: 3 errors

and the same three lines at 64 lanes. The count now holds at 127 and still
clears in IDLE (``eco/first_beat.patch``). With the patch the framing run
and the full bench pass at 128 lanes, and the framing, workload, rates,
backpressure, core_reset, apb_reset and failing runs pass at 64 lanes
(simulated apart from sign-off). The other counts of the RTL were read for
the same fault: the encoder's first beat is a flag, and its column count's
wrap on a missing ``enc_last`` falls in a codeword that is discarded.

2. ECO
======

The RTL is frozen and the block laid out, so the change is an ECO on a copy
of the frozen final database (ECOs on the Frozen Layout, section 2). Synthesis of the patched
RTL gives a netlist that differs throughout (97,955 cells against the frozen
98,617), so only the cone of the seven ``load_count_q`` registers is carried
over. Three trials were made on the layout of the frozen flow, whose inputs
are run 035's. Its final DEF had SHA-256 ``9099204ec45cc71b...`` in every
build of this run and of run 038. Run 035 recorded no checksum, so the
match is shown only by the sign-off figures, which trial B read as run 035
did.

========================================  ======  =======  =========  =========  ======
Trial                                     Added   Removed  Setup      Hold       Moved
========================================  ======  =======  =========  =========  ======
A, whole cone, repair always              41      17       +6.9 ps    +12.1 ps   54
B, cone to the frozen logic, no repair    29      17       +50.7 ps   +12.1 ps   0
C, B with loads on the nearest copies     29      17       +50.7 ps   +12.1 ps   0
========================================  ======  =======  =========  =========  ======

Setup and hold are the routed repair's measure on the extracted layout, in
which the frozen layout reads +50.7 and +12.1 ps.

Trial A copied the whole cone, with a second reset bypass mux and its
buffer, and new loads on the state register's outputs. Routed, the layout
read setup -11.0 ps, and the routed repair padded 4,314 narrow hold
endpoints (``RSZ-9495``) with 2,934 buffers, resized 874 cells and moved 54
frozen cells, which ``[frozen]`` failed. ``scripts/eco_cone.py`` then stopped
the cone at every net whose logic the frozen netlist has in the same
structure, where the frozen layout still holds its driving cell (trial B: the
reset mux, the count's inverters and the mode decode are reused), and
``tools/eco_repair.tcl`` runs the repair only where a check fails.

The sign-off of trial B (``signoff run signoff/ldpc_codec_eco.toml``) passed
29 checks and failed only ``record``, which had no rows yet::

    PASS  bench        15 of 15 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  frozen       7 of 7 items passed, 625 s
            note: placement: frozen.except allows 17 changes
    PASS  rtl          6 of 6 items passed, 841 s
    PASS  slack        36 of 36 items passed, 1014 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ldpc_codec-eco (not signed off): 29 passed; failed: record

Its setup at SS (+62.8 ps), hold at FF (+8.1 ps), drop (2.79%) and power
(122.39 mW) equal run 035's, but shift-mode setup fell from +276.4 to +246.3
ps, on ``rst_n``'s 1 ns path through ``u_core_reset.u_bypass``, whose output
net the ECO had loaded and routed again. In trial C a new load takes the
copy of a boundary net, through buffers and pairs of inverters, whose driver
lies nearest the changed registers; four of the 16 boundary nets moved so,
the reset to a leaf of its tree. Trial C is the ECO of run 038.

3. Not checked here
===================

The 64-lane runs of the patched RTL were simulated outside sign-off, which
runs the bench at 128 lanes only. Trial C was not signed off on its own; run
038 signs it off from a clean checkout.
