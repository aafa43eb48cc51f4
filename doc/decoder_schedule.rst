..
   ----------------------------------------------------------------------------
   decoder_schedule.rst : beat-by-beat schedule of the LDPC decoder
   ----------------------------------------------------------------------------

===========================
LDPC Codec Decoder Schedule
===========================

The decoder reads one posterior block-column a beat, rotates it into lane order,
updates the check rows of the layer and writes the new posteriors back in phase 2,
which overlaps the reads of the next layer. A beat is one cycle at ``LANES`` = 128
and two cycles at ``LANES`` = 64, where the lanes take rows 0 to 63 in one cycle and
rows 64 to 127 in the other. Every rule below is given in beats, and it is the same
at both lane counts. Beat 0 is the beat in which the first edge of iteration 1 is
read, and odd and even beats are counted from there.

1. Edge pipeline
----------------

The steps of edge *k* of a layer, read in beat R\ :sub:`k`, are listed below.

=================  ===========================================================
Beat               Step
=================  ===========================================================
R                  posterior read issued
R + 1              macro output registered
R + 2              shifter stage 1 (rotation by multiples of 8 lanes)
R + 3              shifter stage 2 (rotation by 0 to 7 lanes)
R + 4              message Q, its sign and magnitude, syndrome of the row
R + 5              running minimum update
=================  ===========================================================

The final state of a layer moves to the held state at the end of beat
R\ :sub:`last` + 5, with its magnitudes already scaled by NORM. The check-state
copy of a layer therefore holds scaled magnitudes, which give the same messages as
scaling on every use because NORM is fixed for the codeword.

2. Passes
---------

Iteration 1 is the first pass. The next pass starts as soon as the order of
section 3 allows, before the syndrome of the last layer of the current pass is
known. That syndrome is known at the end of beat R\ :sub:`last` + 5 of the last
layer, and it resolves the started pass as follows.

===================================  ===================  ===================
Current pass                         Every layer clean    Some layer dirty
===================================  ===================  ===================
iteration *i*, *i* < MAX_ITER        verify pass of *i*   iteration *i* + 1
iteration MAX_ITER                   verify pass          verify pass
verify pass of *i*, *i* < MAX_ITER   success              iteration *i* + 1
verify pass of MAX_ITER              success              failure
===================================  ===================  ===================

Decoding therefore ends only after a verify pass. A started pass that decoding
does not need is abandoned and writes nothing. The resolution comes no later than beat
R\ :sub:`0` + 5 of the started pass, before its first write of any kind.

A layer reads check state when it belongs to iteration 2 or later, or when it is
layer 0 of any pass after the first. Layer 0 of a verify pass therefore reads its
signs and old state like the iteration it may turn out to be, and uses neither.

3. Read order and stalls
------------------------

Edges are read in list order, at most one a beat, across layers and passes. The
read of the next edge is issued in the first beat R that meets all five rules
below. The rules are checked in the order given, and a stall beat is counted
against the first rule that fails.

1. Column: every write-back of the edge's column by an earlier layer is in a beat
   before R.
2. Bank: no posterior write falls in beat R in the bank of the column.
3. Held state: for the last edge of a layer, R ≥ T\ :sub:`0`\ ' + d' − 4, where
   T\ :sub:`0`\ ' and d' belong to the previous layer in the stream. A layer of a
   verify pass has its T\ :sub:`0` as if it had a phase 2.
4. Check state: for the first edge of a layer that reads check state, the seventh
   of its state-word reads (section 6) is issued in a beat no later than R.
5. Message pair: in an iteration, the last edge of a layer of odd degree is read
   at least two beats after the edge before it.

Rule 5 keeps the unpaired last edge from overwriting the message pair register
before that pair has gone to the message buffer and its signs to the check state.

4. Phase 2
----------

Phase 2 of a layer of degree *d* starts at T\ :sub:`0`, the first odd beat at or
after R\ :sub:`last` + 4. Only iterations read the message buffer and write
posteriors in phase 2. The beats of its steps are listed below.

====================================  ============================================================
Beat                                  Step
====================================  ============================================================
T\ :sub:`0` + 2 *j*                   message pair *j* read (edges 2 *j*, 2 *j* + 1)
T\ :sub:`0` + 2 + *k*                 posterior of edge *k* formed
W\ :sub:`k` = T\ :sub:`0` + 3 + *k*    posterior of edge *k* written, in the rotation of the edge
====================================  ============================================================

Message pair *j* is written in the first even beat at or after
R\ :sub:`2j+1` + 5. The unpaired last edge of a layer of odd degree is written as
a pair of its own, from R\ :sub:`d−1` + 5. Pairs are read on odd beats only, so a
read and a write never meet.

5. Rotation of the columns
--------------------------

Every column keeps the rotation of the last edge that wrote it. A read of column
*c* for an edge of shift *s* is rotated by *s* minus that rotation, modulo 128,
in the load, the decode, the verify pass and the output alike. Load stores every
column with rotation 0.

6. Check state
--------------

The two check-state macros hold the sign words of every layer and seven state
words a layer. Iteration *i* writes macro *i* mod 2 and reads macro (*i* − 1) mod 2.
Layer 0 of the pass after iteration or verify pass *i* reads macro *i* mod 2. The
accesses are listed below.

================  ==========================================================
Access            Beat
================  ==========================================================
sign read *j*     R\ :sub:`2j` + 1, in a layer that reads check state
sign write *j*    ready at R\ :sub:`2j+1` + 6 (R\ :sub:`d−1` + 6 for an unpaired
                  last edge) in an iteration, written in that beat, or in the
                  next beat when the macro has a sign read in that beat
state writes      seven words, ready at R\ :sub:`last` + 7 in an iteration,
                  written in order, one a beat
state reads       seven words of the next layer in the stream, if it reads
                  check state, from R\ :sub:`0` + 6 of the current layer
================  ==========================================================

Each macro takes one access a beat, chosen in this order: sign read, sign write,
state write, state read. A waiting sign write never meets a second sign read,
because sign reads of one macro are at least two beats apart, and the state
words of a layer are all written before the next layer's state words are ready.
Both facts are checked by assertions in the RTL.

7. Iteration cycles
-------------------

The cycles of iteration *i* are counted from the beat in which its first edge is
read to the beat in which the first edge of the next pass is read, times 128 /
``LANES``. The count is reported once the next pass is known to run. Every
iteration has a count, because a pass always follows it, and no verify pass has
one.

8. Macro cycles at 64 lanes
---------------------------

At 64 lanes every macro access of a beat is placed in one of its two cycles, so
that the read data is registered at the end of the same beat as at 128 lanes. The
placement is given below.

====================  ==========================================================
Macro                 Cycle
====================  ==========================================================
posterior             read of beat R in the first cycle of R + 1, write of beat
                      W in the second cycle of W
message buffer        write of beat X in the first cycle of X, read of beat T in
                      the second cycle of T + 1
check state           read of beat R in the first cycle of R + 1, write of beat
                      X in the second cycle of X
====================  ==========================================================

Phase 2 takes rows 0 to 63 of an edge in the second cycle of its beat and rows 64
to 127 in the first cycle of the next beat, one cycle behind phase 1.
