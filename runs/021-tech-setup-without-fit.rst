==========================================
021 Technology set-up without the RC fit
==========================================

1. Cause
========

Another block that takes over the technology set-up starts without a layer RC
fit of its own. The set-up was built once that way, with no third argument,
and once with this block's fit, both at commit ``22058ba`` on one core::

    tclsh tech/setup.tcl /opt/orfs/flow/platforms/asap7 /var/cache/ldpc_docs/tech_nofit
    tclsh tech/setup.tcl /opt/orfs/flow/platforms/asap7 /var/cache/ldpc_docs/tech_fit tech/asap7_rc_fit.tcl

2. Results
==========

Both builds ended with exit status 0 in under a second, wrote the same five
files and printed the same summary::

    setup: 28 dont-use patterns, 18 scan twins, 11 clock cells

``reserve_tracks.tcl``, ``scan_twins.tcl`` and ``stage_margins.tcl`` are
identical. ``tech.mk`` differs only in the five lines that name the output
folder (``TECH_DIR`` and the paths of the four Tcl files), and is identical
once the folder name is replaced. ``layer_rc.tcl`` differs in its source line,
the lines of M2 to M7 and the signal average. M1, M8, M9, the vias and the
clock line are the same. The lines that differ are these::

    4c4
    < # from the kit /opt/orfs/flow/platforms/asap7/setRC.tcl
    ---
    > # from the kit, with layers fitted in tech/asap7_rc_fit.tcl
    7,12c7,12
    < set_layer_rc -layer M2  -resistance 4.62311E-02  -capacitance 1.84542E-01
    < set_layer_rc -layer M3  -resistance 3.63251E-02  -capacitance 1.53955E-01
    < set_layer_rc -layer M4  -resistance 2.03083E-02  -capacitance 1.89434E-01
    < set_layer_rc -layer M5  -resistance 1.93005E-02  -capacitance 1.71593E-01
    < set_layer_rc -layer M6  -resistance 1.18619E-02  -capacitance 1.76146E-01
    < set_layer_rc -layer M7  -resistance 1.25311E-02  -capacitance 1.47030E-01
    ---
    > set_layer_rc -layer M2  -resistance 2.97157e-02  -capacitance 1.62872e-01
    > set_layer_rc -layer M3  -resistance 3.12865e-02  -capacitance 1.43603e-01
    > set_layer_rc -layer M4  -resistance 1.80054e-02  -capacitance 1.73762e-01
    > set_layer_rc -layer M5  -resistance 1.89720e-02  -capacitance 1.66437e-01
    > set_layer_rc -layer M6  -resistance 1.18466e-02  -capacitance 1.79333e-01
    > set_layer_rc -layer M7  -resistance 1.24683e-02  -capacitance 1.64006e-01
    26c26
    < set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
    ---
    > set_wire_rc -signal -resistance 1.97468e-02 -capacitance 1.65634e-01

The table gives the kit's values against the fit of run 013's routed layout.

=======  ==================  ==================  ======  =================  =================  ======
Layer    R kit (ohm/um)      R fit (ohm/um)      Change  C kit (fF/um)      C fit (fF/um)      Change
=======  ==================  ==================  ======  =================  =================  ======
M2       46.2                29.7                -35.7%  0.1845             0.1629             -11.7%
M3       36.3                31.3                -13.9%  0.1540             0.1436             -6.7%
M4       20.3                18.0                -11.3%  0.1894             0.1738             -8.3%
M5       19.3                19.0                -1.7%   0.1716             0.1664             -3.0%
M6       11.9                11.8                -0.1%   0.1761             0.1793             +1.8%
M7       12.5                12.5                -0.5%   0.1470             0.1640             +11.5%
signal   32.3                19.7                -38.9%  0.1733             0.1656             -4.4%
=======  ==================  ==================  ======  =================  =================  ======

Run 013 gave the change of the other layers as under 13%, but M3's resistance
moved by 13.9%.

The build with the fit also equals the set-up that ``make tech`` had built in
``build/tech/asap7`` from the same files, apart from the fit's path on the
source line and the output folder in ``tech.mk``.

3. Open and unchecked
=====================

A third argument that names a missing file builds the kit's values with exit
status 0, as a run with ``tech/no_such_fit.tcl`` showed. Only the source line
of ``layer_rc.tcl`` tells the two apart. No synthesis or layout was run with
the set-up without the fit, so its effect on the slack correlation of this
block is not known.
