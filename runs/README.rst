..
   ----------------------------------------------------------------------------
   README.rst : table of the layout runs
   ----------------------------------------------------------------------------

====
Runs
====

Each run of the flow that decided something has a record in this folder,
named by its number. The table below lists them with the stage each reached.
Slacks are at the slow corner with 5% derates and 30 ps of setup uncertainty,
before any clock tree unless the stage says otherwise. Overflow is global-route
overflow in tracks, and DRC counts the router's violations. A dash marks a
figure that the stage does not give.

===  ============================  ===========  =========  =========  ========  ========  =====  =============
Run  Subject                       Stage        WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Cell area um2
===  ============================  ===========  =========  =========  ========  ========  =====  =============
001  flow bring-up (stand-in)      placement    -0.6       -          -         -         -      -
002  first synthesis, both lanes   synthesis    -2,045     -          -         -         -      14,364
003  first placement               placement    -977       -24,300    +18.7     -         -      16,943
004  code tables as trees          placement    +59.9      0          +14.6     753       -      16,944
005  placement at 64 lanes         placement    -124.4     -900       +20.6     -         -      16,041
006  equivalence, new tables       placement    -172.4     -6,800     +19.3     -         -      16,392
007  latest RTL                    placement    -12.5      -12.5      +19.7     -         -      16,031
008  lane count (64 lanes)         placement    +54.8      0          -8.3      -         -      15,746
009  clean checkout, CI target     placement    +49.6      0          +19.3     -         -      16,058
===  ============================  ===========  =========  =========  ========  ========  =====  =============

Run 004's overflow is from a probe of global routing without a clock tree,
against derated capacity. Runs 002 to 007 are at 128 lanes unless the subject
says otherwise.
