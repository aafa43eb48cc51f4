===================================
014 First full sign-off of a layout
===================================

1. Cause
========

The routed, filled layout of run 012 (its synthesized netlist, final DEF and
GDS, copied aside so that the flow could go on) was taken through the whole
sign-off command in both modes at every corner, with four cores::

    signoff run signoff/ldpc_codec.toml -D results=build/snap0154 --out build/signoff/full0154 -j 4

2. Results
==========

The run had not ended when this record was written, after about 100 minutes.
The checks that had ended are listed below. Gate-level simulation, mutants,
macros, routing, IR drop, DRC, clocks, goals, faults and record were still
running or waiting, so they are unchecked here; every gate-level run that had
ended, on the synthesized and on the final netlist, printed BENCH PASS.

=============  =======  ==================================================
Check          Result   Remark
=============  =======  ==================================================
lock           pass
size           pass
design         pass
structure      fail     16 scan outputs with drivers that can fight
grid           pass
crossings      fail     two reset crossings unlisted, a chain end on a first stage
equiv          pass     scan_en at 0
lvs            pass     the SRAMs as black boxes by their LEF pins
placement      pass
rtl            pass     scan_en at 0
bench          pass     eleven runs
coverage       pass
electrical     pass     13 of 13 items
parasitics     pass
slack          pass     42 of 42 items, worst hold +1.0 ps at FF
corners        pass
power          pass     the SRAMs' power as the limits state it
antenna        n/a      the kit has no antenna rules
=============  =======  ==================================================

The two failures came from the scan stitch::

    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    fail synchroniser/u_cfg.request: ... stage 1 of 2 (u_cfg.u_acknowledge_sync.meta) must feed one flip-flop
         of its own clock and nothing else, and feeds scan_out[15], u_cfg.u_acknowledge_sync.q

The tie cells that held ``scan_out`` low before stitching were left driving
nets of the ports' names, which the written netlist joined to the ports again.
The pclk chain ended on the acknowledge synchronizer's first stage, because
only the last two flops were swapped and both were first stages. Both are
fixed in the stitch (commit ``00f17f9``), and the two reset crossings are
listed. A placement with the fix has no tie cell and all 16 chains shift
(run 015). The layout of run 012 predates the fix, so a new routed layout and
a new sign-off run must confirm it.
