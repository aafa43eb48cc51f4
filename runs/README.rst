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
010  clock tree of clk             clock tree   +40.9      0          +8.2      -         -      -
011  overflow at column B          global rt.   +17.7      0          +10.2     18        -      -
012  first routed layout           route        +65        0          +1.0      38        0      17,892
013  reservation, RC fit, tables   route        +48.8      0          +10.1     12        3      -
014  full sign-off of run 012      sign-off     pass       0          +1.0      -         -      -
015  clean checkout, CI target     placement    +54.3      0          -8.0      -         -      16,035
016  frozen RTL, grid change       global rt.   +39.1      0          +10.3     4         0      17,663
017  make signoff, clean clone     sign-off     +56.9      0          +8.7      4         0      17,663
018  make signoff, recorded        sign-off     +56.9      0          +8.7      4         0      17,663
019  frozen layout rebuilt         route        +39.1      0          +10.3     4         0      17,663
020  skew of clk at SS             route        +38.5      0          +10.2     9         0      -
021  set-up without the RC fit     set-up       -          -          -         -         -      -
022  closure layout, make signoff  sign-off     fail       -          -3.6      16        0      17,388
023  global-route overflow         global rt.   +39.1      0          +10.3     4         -      -
024  hand-off views, read back     views        +56.9      0          +8.7      4         0      17,663
025  make signoff, clean clone     sign-off     pass       0          +8.6      4         0      17,663
026  skew: gate copies, hold       route        +45.2      0          +12.0     9         0      17,502
027  floorplan stage margin        route        +64.2      0          -         10        0      -
028  make signoff, clean clone     sign-off     +45.2      0          +12.0     9         0      17,502
029  release, clean clone          sign-off     +45.2      0          +12.0     9         0      17,502
030  layer RC refit                route        +41.8      0          +10.1     6         0      -
031  layer RC settled, tree        route        +54.8      0          -         12        0      -
032  closure with the fit          route        +45.2      0          -         11        0      -
033  make signoff, cut off         own checks   -          -          -         11        0      -
034  make signoff, IR and slew     sign-off     +44.5      0          +10.7     11        0      17,662
035  make signoff, recorded        sign-off     +62.8      0          +8.1      11        0      17,787
036  release, clean clone          sign-off     +62.8      0          +8.1      11        0      17,787
037  ECO first_beat, trials        sign-off     +62.8      0          +8.1      11        0      17,788
038  make signoff of the ECO       sign-off     +62.8      0          +8.1      11        0      17,788
039  release 1.2, clean clone      sign-off     +62.8      0          +8.1      11        0      17,788
===  ============================  ===========  =========  =========  ========  ========  =====  =============

Run 004's overflow is from a probe of global routing without a clock tree,
against derated capacity. Runs 002 to 007 are at 128 lanes unless the subject
says otherwise. Run 012's slacks are sign-off's, extracted, setup at the slow
corner and hold at the fast one; runs 010, 011 and 013 give the flow's own
estimate at their stage. Runs 017 and 018 give sign-off's slacks, on the
layout of run 016 rebuilt from a clean checkout. Runs 019 and 025 rebuilt
that same layout, byte for byte, and run 023's row gives its overflow, which
its trials did not lower. Run 020 gives the eight-thread trial
of its skew attempts at global route, and run 022 sign-off's hold at FF, which
failed, before the run was stopped. Run 024 gives the slacks of the hand-off
netlist timed again with its own SPEF and SDC. Run 025's sign-off had passed
slack, IR drop, routing and every other check that had ended when it was
recorded, with clocks and goals still running. Run 026 gives setup at SS and hold at
FF of the func mode on OpenRCX extraction of its kept trial, timed with the
sign-off SDC, and run 027 the setup of its trial in the flow, and runs 028 and 029 rebuilt the layout of run 026's kept
trial byte for byte from a clean checkout, run 029 as the release run. Run 030 gives
the flow's estimate at global route of its trial, and run 031 the worst
extracted setup slack at SS of its first trial, from ``check-slack``; its
record gives all eight trials. Run 032 gives the same figure for its kept
trial M, whose final DEF the committed flow rebuilt byte for byte from an
empty build folder. Run 033 gives only its own checks' overflow, since its
sign-off was refused and then cut off. Runs 034 and 035 give sign-off's
setup at SS and hold at FF; run 034 failed sign-off on IR drop and one
slew, and run 035 rebuilt its trial B byte for byte and passed. Run 036,
the release run, rebuilt run 035's layout byte for byte, and each of its
figures equals run 035's. Runs 037 and 038 give sign-off's figures of the
ECO on that layout, run 037 of its trial B and run 038 of the ECO as
committed; their overflow is the frozen flow's. Run 039, the release run,
rebuilt run 038's layouts byte for byte, and each of its figures equals run
038's.

The runs below were built from a clean checkout or an unchanged copy of one
commit. The others ran on a working copy with the changes that their record
describes, runs 026 and 027 on one of commit ``eeac712``, run 030 on one of ``a63a73c``, runs 031 and 032 on one of ``fa1366e``, the trials of run 034 on copies of its clean checkout, the trials of run 037 on one of ``9554825`` with the ECO files that commits ``5c30eed`` to ``b82111c`` hold, and each change that
was kept was committed after its run.

===  ===========  ==================================================
Run  Commit       Build
===  ===========  ==================================================
009  ``3e772b6``  clean checkout, CI target
014  ``00f17f9``  full sign-off of run 012's layout
015  ``7097292``  clean checkout, CI target
017  ``58f40bd``  clean checkout, ``make signoff``
018  ``9ec0f42``  clean checkout, ``make signoff`` with ``--record``
019  ``22058ba``  empty build folder, flow to GDS
021  ``22058ba``  technology set-up without the RC fit
022  ``48e8b82``  clean checkout, ``make signoff`` with ``--record``
025  ``7d7ec5c``  clean checkout, ``make signoff``
028  ``fafac54``  clean checkout, ``make signoff`` with ``--record``
029  ``fcea89d``  clean checkout, ``make signoff`` with ``--release``
033  ``b463e3c``  clean checkout, ``make signoff``; sign-off by hand, cut off
034  ``fc9cffe``  clean checkout, ``make signoff`` with ``--record``
035  ``3039074``  clean checkout, ``make signoff`` with ``--record``
036  ``91e9f5a``  clean checkout, ``make signoff`` with ``--release``
038  ``1f4433d``  clean checkout, ``make signoff`` with ``--record``
039  ``6ed3010``  clean checkout, ``make signoff`` with ``--release``
===  ===========  ==================================================
