=======================================
022 make signoff of the closure layout
=======================================

1. Cause
========

The closure of the frozen RTL changed the clock tree stage (run 020), the
layer RC (run 019) and the outline, which it fixed. A fresh clone of commit
``48e8b82`` was taken with an empty home folder through
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``.

2. Layout
=========

The floorplan DEF equalled that of run 019. Synthesis gave 98,100 cells, of
which 19,702 registers, placement 107,500 cells and the routed block 121,786
instances, 1,045 of them clock buffers and 13,153 hold buffers. The tree
builder reported 19.2 ps of skew. Global routing ended at +58.6 ps of setup
and +10.0 ps of hold at SS with 16 tracks of overflow, and detailed routing
left no marker.

The project's own checks gave the figures below, on the router's SPEF as the
checks then read it, and again on OpenRCX extraction with the scripts as they
now stand (``check-clock`` and ``check-slack``).

===========================  =============  =============  ======
Check                        Router's SPEF  OpenRCX        Target
===========================  =============  =============  ======
skew of clk, SS              53.0 ps        52.9 ps        40 ps
skew of clk, TT              42.1 ps        44.5 ps        40 ps
skew of clk, FF              38.5 ps        \-             40 ps
floorplan 95% loss           191.8 ps       178.9 ps       100 ps
placement 95% loss           53.9 ps        46.8 ps        60 ps
ends within 50 ps            100.0%         99.8%          95%
SLVT share                   7.3%           \-             25%
M7 reservation               clear          \-             clear
scan shift, 16 chains        pass           \-             pass
===========================  =============  =============  ======

3. Sign-off
===========

Sign-off failed on hold at FF by 3.6 ps, on two write-data inputs of a
check-state SRAM fed by the check-state write registers behind their clock
gate, the branch that also set the latest clock arrivals::

    FAIL  slack        34 of 36 items passed, 2607 s
        fail hold/func/FF: -0.003571 ns (at least 0), u_decoder.u_check_state.g_wdata[0].word_q[66]$_DFF_P_/QN
        to u_decoder.u_check_state.g_macro[0].u_sram.u_macro/wd_in[66]; 2 of 43010 endpoints miss

Every other check that had ended by then passed: lock, size, design,
structure, bench, coverage, placement, grid, crossings, equivalence, mutants,
LVS, the RTL match, electrical, parasitics, corners and macros. The run was
stopped after 45 minutes, before gate-level simulation, DRC, IR drop, routing,
clocks, goals and power, and before it could record its figures.

The flow repairs hold to 10 ps against the router's estimate after global
routing, and sign-off derates the typical-only SRAM views by 10% on top of the
extracted wires, so a miss of a few picoseconds at an SRAM input is not seen
by the flow. Run 018 had passed these paths with +8.7 ps. A hold repair on the
extracted, routed layout would close it, but there was no time for another
sign-off run after one, so the clock tree stage and the layer RC went back to
those of run 018 (run 025).
