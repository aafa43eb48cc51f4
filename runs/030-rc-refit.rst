==============================================
030 Layer RC refitted to the release layout
==============================================

1. Cause
========

The technology set-up's layer RC is still the fit of run 013, made on a
layout from before the RTL freeze. Its first refit to the frozen block (from
run 019's layout) moved skew at SS to 41.2 ps (run 026). This run fitted it
again, to the routed layout of the release run 029, whose tree has the
copied clock gates, and rebuilt the block with that fit to see whether the
fit and the result settle.

2. Trial
========

On a working copy of commit ``a63a73c`` with an empty build folder, the fit
(``scripts/fit_layer_rc.py``, OpenRCX with the kit's rules on run 029's
``6_final.def``, 60,036 nets) replaced ``tech/asap7_rc_fit.tcl``, and
``make finish``, ``check-clock``, ``check-overflow`` and ``check-slack`` ran
on it. The fit moved the capacitance of M7 by +7.8% and of M5 by -1.5%; the
other layers' figures moved by under 0.6%:

=====  ===================  ===================
Layer  Run 013 (kohm, fF)   Run 029's layout
=====  ===================  ===================
M2     0.0297157, 0.162872  0.0297185, 0.162367
M3     0.0312865, 0.143603  0.0312825, 0.144044
M4     0.0180054, 0.173762  0.0180062, 0.172941
M5     0.0189720, 0.166437  0.0189700, 0.163874
M6     0.0118466, 0.179333  0.0118551, 0.180066
M7     0.0124683, 0.164006  0.0124706, 0.176737
=====  ===================  ===================

Figures per um. The layout that the flow built with it:

==============================  ==============  ==============  ======
Figure                          Run 029         Refit trial     Target
==============================  ==============  ==============  ======
skew of clk, SS                 39.6 ps         44.4 ps         40 ps
insertion of clk, SS            268 to 308 ps   308 to 353 ps   350 ps
skew of clk, TT / FF            32.9 / 30.5 ps  34.2 / 29.3 ps  40 ps
global-route overflow           9 tracks        6 tracks        0
ends within 50 ps (grt)         100.0%          99.6%           95%
floorplan 95% loss              184.9 ps        309.7 ps        100 ps
placement 95% loss              56.7 ps         83.2 ps         60 ps
clock tree 95% loss             14.7 ps         48.2 ps         40 ps
global route 95% loss           0.9 ps          1.5 ps          25 ps
setup at global route, SS       -               +41.8 ps        met
==============================  ==============  ==============  ======

3. Decision
===========

Not kept. The refit misses skew and insertion at SS and three of the four
stage margins, where the fit of run 013 meets all of them but the
floorplan's. The fit itself moved little, but the layout built on it is a
different one (the tree's insertion rose by about 40 ps at SS), so the fit
and the result do not settle within the 0.4 ps of skew margin that run 029
has. The fit stays run 013's; the correlation and margin tables in this
folder are run 028's, with that fit, and run 029 gave the same figures. The
trial's overflow of 6 tracks is lower than run 029's 9, but not 0.
Sign-off was not run on the trial.
