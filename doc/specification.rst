..
   ----------------------------------------------------------------------------
   specification.rst : LDPC codec block specification
   ----------------------------------------------------------------------------

==============================
LDPC Codec Block Specification
==============================

---------
1. Design
---------

The block ``ldpc_codec`` encodes and decodes the quasi-cyclic LDPC codes of one
pair of flash channels in an SSD controller. The controller carries eight
copies, one for each pair of its sixteen channels. Each copy holds an encoder
and a decoder, which are independent datapaths and share one register file and
one APB port.

The encoder takes 1 KB of data from the host side, forms the parity by
circulant shift-XOR accumulation followed by a multiply with the dense
quasi-cyclic inverse of the parity part, and sends the codeword to the flash
side. The decoder takes the multi-read soft bits of a codeword from the flash
side, maps them to LLRs through programmable tables, runs layered normalized
min-sum with 4-bit messages until the syndrome is zero, and sends the data with
a status word to the host side.

The core runs on ``clk`` at 1.0 GHz in ASAP7 and the APB port on ``pclk`` at
100 MHz, asynchronous to ``clk``. The block is implemented flat as one level
with 14 SRAM macros. A hierarchy would add partition budgets and abstract views
without shortening the flow for a block of this size.

The main figures of the block are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Circulant size                 128 x 128
Data                           64 block-columns, 8192 bits (1 KB)
Rates                          3, with 6, 8 or 10 parity block-rows
Column weight                  4, except one parity block-column of weight 3
Core clock                     ``clk``, 1.0 GHz
APB clock                      ``pclk``, 100 MHz, asynchronous to ``clk``
Decoder lanes (``LANES``)      128 (64 is also legal)
Iteration at M = 10            at most 380 cycles at 128 lanes, 680 at 64
Encoding at M = 10             at most 900 cycles a codeword
SRAM macros                    14
Placed cells                   about 108,000 at 128 lanes (section 3)
=============================  ==============================================

The parameter ``LANES`` sets how many check rows the decoder updates in a
cycle. Its legal values are 128 and 64, and the testbench passes at both.
``LANES`` is 128. Run 008 placed the same RTL at 107,968 cells with 128 lanes
and at 104,680 cells with 64 lanes, so 64 lanes comes nearer 50,000 by 3%. At
64 lanes, however, a beat takes two cycles, so the layer loop takes 16 cycles
beyond the layer length against the 8 that the requirements allow, and the
longest iteration at M = 10 is 624 cycles, against 680. At 128 lanes the loop
takes 8 cycles beyond the layer length and the longest iteration is 312 cycles,
against 380 (section 6.5). 128 lanes meets every bound, so it was chosen.
Ports, registers and the outcome of every meeting of requests are specified in
the LDPC Codec Interface document.

--------
2. Codes
--------

2.1 Rates
~~~~~~~~~

Every code has 128 x 128 circulant permutations and 64 data block-columns. The
rate is set by the number M of parity block-rows, and each decoder layer is one
block-row. The rate code is given on the interfaces, and code 3 is rejected.
The three rates are listed below.

=========  ==  =============  =========  =====  ===================
Rate code  M   Block-columns  Code bits  Rate   Edges per iteration
=========  ==  =============  =========  =====  ===================
0          6   70             8960       0.914  279
1          8   72             9216       0.889  287
2          10  74             9472       0.865  295
=========  ==  =============  =========  =====  ===================

An edge is one nonzero circulant. Every block-column has weight 4 except one
parity block-column of weight 3 (section 2.4), so a rate has 4 x 64 + 4 x M - 1
edges.

2.2 Conventions
~~~~~~~~~~~~~~~

Block-column j holds code bits 128j to 128j + 127. Data block-columns are 0 to
63 and parity block-columns 64 to 64 + M - 1, so the code is systematic. A
circulant of shift s in block (i, j) joins check row r of block-row i to bit
(r + s) mod 128 of block-column j.

The rotation of a 128-element vector is rot(x, t)[r] = x[(r + t) mod 128], so a
circulant of shift s times a column x is rot(x, s). A dense circulant C with
first row g has C[r][c] = g[(c - r) mod 128], so C x is the XOR of rot(x, t)
over every t with g[t] = 1. The quasi-cyclic structure and its permutation
sub-matrices are those of (FPGA Verification of a Single QC-LDPC Code for
100 Gb/s Optical Systems without Error Floor down to BER of 10^-15, section 2).

2.3 Base-matrix structure and nesting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three base matrices are nested by row splitting. The 6-row parent has two
light rows (0 and 3) of 26 data edges and four heavy rows (1, 2, 4 and 5) of 51
data edges. Every data block-column misses exactly two parent rows. The 8-row
matrix splits heavy rows 1 and 2 into halves of 26 and 25 data edges, and the
10-row matrix splits all four heavy rows. A data block-column therefore keeps
its four circulants and their shift values at every rate, and only the
block-row that holds each circulant changes. At M = 10 the split halves of a
parent row are decoded one after the other. At M = 8 the halves of parent row 1
are layers 2 and 5, and those of parent row 2 are layers 3 and 4.

Each rate has its own parity part with its own shifts. Its M x M block
pattern has row and column weight 4 with one entry left out, so one parity
block-column has weight 3 and one layer holds 3 parity edges instead of 4. The
entry is taken from a layer of the largest data degree. At M = 10 no parity
block-column sits in two layers that are decoded one after the other. At M = 6
and M = 8 weight 4 makes such pairs unavoidable, and the patterns have 10 and 5
of them. The layer degrees that follow are given below.

====  ==========================================  =============
M     Layer degrees (in decoding order)           Longest layer
====  ==========================================  =============
6     30, 55, 55, 54, 55, 30                      55
8     30, 30, 29, 29, 30, 30, 54, 55              55
10    30, 30, 29, 30, 29, 30, 30, 29, 29, 29      30
====  ==========================================  =============

The position of an edge in its layer therefore needs 6 bits at M = 6 and
M = 8. At M = 10 no layer is more than one edge shorter than the layer before
it, which keeps the held-state stall of section 6.2 small.

2.4 Girth and invertibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rate must be free of 4-cycles, and the shift search aims at girth 8. A
4-cycle through block-rows a and b and block-columns j and k exists when
s(a, j) - s(b, j) + s(b, k) - s(a, k) = 0 mod 128. The construction script
reports the girth of each rate and records it in the generated code
description. The committed code has girth 6 at every rate, so it is free of
4-cycles but does not reach the aim of 8.

The parity part Hp must be invertible over GF(2). Hp is invertible exactly
when its determinant over the ring of 128 x 128 circulants is a unit. Because
128 is a power of two, x^128 + 1 = (x + 1)^128 over GF(2), so a circulant
polynomial is a unit exactly when it is 1 at x = 1. At x = 1 every circulant
permutation becomes 1 and the determinant becomes that of the block pattern,
so Hp is invertible exactly when its block pattern is nonsingular over GF(2).
A square pattern whose columns all have even weight is
singular, since its rows add up to zero, so one parity block-column has odd
weight. One is enough. When a pattern of row and column weight 4 has rank
M - 1, the all-ones vector spans both of its kernels, and leaving out any one
entry makes it nonsingular. The construction script searches for such a
pattern, checks the rank of the result and verifies that every block of the
inverse is circulant. The self-check of the reference model fails on any other
column weights.

2.5 Generator layout
~~~~~~~~~~~~~~~~~~~~

With H = [Hd | Hp], the parity p of data d satisfies Hp p = Hd d, so
p = G (Hd d) with G = Hp^-1. G is an M x M array of dense circulants G(i, k).
The generator memory holds the first row of each, one 128-bit word a
circulant, at word GEN_BASE + i M + k, with bit t of the word equal to g[t].
The words of the three rates are placed as follows.

====  ========  =====  =============
M     GEN_BASE  Words  Address range
====  ========  =====  =============
6     0         36     0 to 35
8     36        64     36 to 99
10    100       100    100 to 199
====  ========  =====  =============

Words 200 to 255 are unused and loaded as zero. The image is loaded over APB
at boot, as the LDPC Codec Integration Notes describe in section 5.

2.6 Construction script and generated files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed construction script (``code/construct.py``) is seeded and
deterministic. It chooses the shifts, checks girth and invertibility, orders
the edges of each layer for the decoder, assigns posterior banks and writes the
SystemVerilog package ``ldpc_code_pkg``, the generator image and a full code
description in JSON. The package holds only constant functions with case
tables, so every tool reads it, and a key outside a table returns 0. Its
functions are listed below.

=================================  ===============================================
Function                           Returns
=================================  ===============================================
``rate_layers(rate)``              M
``rate_columns(rate)``             block-columns N
``rate_edges(rate)``               edges per iteration
``rate_gen_base(rate)``            GEN_BASE
``layer_start(rate, layer)``       index of the layer's first edge in the edge list
``layer_degree(rate, layer)``      d, edges in the layer
``layer_sign_base(rate, layer)``   check-state address of the layer's first sign word
``edge_column(rate, index)``       block-column of an edge
``edge_shift(rate, index)``        shift of an edge
``column_bank(rate, column)``      posterior bank of a block-column
``column_address(rate, column)``   posterior address of a block-column
``data_row(rate, column, k)``      block-row of a data column's k-th circulant
``data_shift(column, k)``          its shift, the same at every rate
=================================  ===============================================

The edge list of a rate holds the edges of layer 0 in decoding order, then
those of layer 1, and so on. The package header names the script and the seed
and says that the file must not be edited.

----------------------
3. Units and data flow
----------------------

Soft input enters at the south edge, is mapped to LLRs and written into the
posterior banks. The layer loop reads a posterior block-column, rotates it
through the shifter into lane order, updates the lanes, parks the
variable-to-check messages in the message buffer and writes the updated
posteriors back. Decoded bits leave through the shifter to the north edge.
Encoder data enters at the north edge and the codeword leaves at the south
edge. The cyclic shift network follows the QC shift networks of (A Novel Method
of Constructing Quasi-Cyclic RS-LDPC Codes for 10GBASE-T Ethernet, sections I
and IV), at 128 lanes.

The units are listed below, one module per file. The planned cell counts are
those of the block plan at 128 lanes. The synthesized counts come from
synthesis of each unit on its own at the slow corner, at 128 lanes.

====================  ==================================================================  =======  ===========
Unit                  Function                                                            Planned  Synthesized
====================  ==================================================================  =======  ===========
``dec_llr_map``       soft-input register, four tables of eight 6-bit LLRs, 128 look-ups  5,000    6,930
``dec_posterior``     two banks of three ``ldpc_sram_64x256``                             2,000    2,379
``dec_shifter``       128-lane cyclic shift of 6-bit values, two stages                   6,500    9,585
``dec_lane``          check rows: message recovery, minimum search, update (x LANES)      24,000   36,350
``dec_v2c_buffer``    five ``ldpc_sram_64x256``, two messages a word                      3,000    2,588
``dec_check_state``   two ``ldpc_sram_256x256``, state and signs, arbitrated              1,500    7,297
``dec_sequencer``     schedule tables, stored rotations, stalls, passes                   4,500    11,854
``dec_output``        decoded-output queue, ``dec_*`` port and status                     1,500    1,658
``enc_accumulate``    four 128-bit rotators and M parity accumulators                     6,000    11,500
``enc_multiply``      dense circulant multiply, 16 generator bits a cycle                 5,000    5,600
``enc_output``        ``cw_*`` port, data pass-through then parity                        500      1,600
``cfg_apb``           APB slave, crossing into ``clk``, registers, generator loading      2,000    1,650
====================  ==================================================================  =======  ===========

``ldpc_decoder`` and ``ldpc_encoder`` group the units of each datapath, and
``ldpc_codec`` instantiates them with ``cfg_apb`` and the two reset
synchronizers. The wrappers ``ldpc_sram_64x256``, ``ldpc_sram_256x256``,
``ldpc_sram_256x128``, ``ldpc_clock_gate``, ``ldpc_sync`` and
``ldpc_reset_sync`` hold every macro, clock gate and synchronizer.

The requirements estimate the block at about 50,000 placed cells, and the
block plan's units add up to about 61,000 at 128 lanes. The frozen RTL
synthesizes to 99,034 cells, 19,702 of them registers, and places at 108,078
cells at 128 lanes (run 019). The planned size of the block is therefore
about 108,000 placed cells at 128 lanes, in place of the estimate.

The placed cells of run 019 are given below by unit, with the cells that the
layout adds given by kind. The block is flat, and only registers, clock gates,
macros and the cells of the reset synchronizers keep their instance path in
their names. Every other gate is named by synthesis alone, so it is counted
with a unit by its wiring. An inverter on the output of a flip-flop goes with
that flip-flop. Any other gate goes with the unit whose registers, macros or
clock gates it feeds through other gates and buffers. A gate that feeds several
units goes with the one unit that drives it, or else with the unit that most of
its loads feed.

QN inverters gives the inverters on the outputs of flip-flops. Boundary gives
the gates that take no signal from a register of their own unit, which stand
between two units. Added buffers gives the buffers that the layout placed on
the nets of the unit, which are counted under their kind and not in the unit's
cells. The row of wrappers and top holds the clock gates of ``ldpc_decoder``
and the gates that feed them. Well taps and end caps are not counted, and the
placed block has no fill or decap cells. ``make cell-table`` writes the table
from the placed DEF.

.. include:: cells_by_unit.rst

The large shares have these causes:

* The lanes take 37.9% of the cells, 320 cells and 61 registers a lane. Every
  check row keeps four 13-bit states. The running, held and old states are
  39 of the 61 registers of its lane, and the staging buffer that the
  old-state prefetch fills (section 6.3) is 1,664 of the 2,643 registers of
  ``dec_check_state``. The plan counted three states and left the staging
  buffer out.
* The lanes' count also holds about 4,300 gates of the LLR look-ups of
  ``dec_llr_map``, which feed the lanes' update registers and are counted with
  them. Without them the lanes come to about 36,700 cells, near the 36,350 of
  the unit's own synthesis, and ``dec_llr_map`` to about 5,700.
* The sequencer takes 14.4%. It keeps the stored rotations (518 bits) and a
  queue of 64 edge columns (448 bits) in registers that are read through wide
  multiplexers, and it builds the edge lists of the three rates and the stall
  checks from gates.
* The encoder's accumulation takes 10.1% with its four 128-bit rotators and
  its parity accumulators of 1,280 bits.
* The 768-bit posterior path is registered in ``dec_posterior`` (768 bits), in
  the two stages of ``dec_shifter`` (1,536) and in the lanes' update registers
  (768). The 1,280-bit message path is registered in ``dec_v2c_buffer`` and
  again in the lanes. The 3,077 boundary gates of ``dec_shifter`` are its first
  stage, which takes the posterior register and the sequencer's rotation.
* The kit's scan flip-flop has only an inverted output. Of the 19,702
  registers, 9,780 drive an inverter of their own, and the others feed gates
  that absorb the inversion.
* One register in five (3,843) holds its value through an enable multiplexer,
  an AND-OR gate at its D input that takes its own output. Of these, 1,378 are
  in the sequencer and 1,014 in the lanes.
* The layout's timing and slew repair adds 9,358 buffers (8.7%), and the ports
  take 626 more. A third of the added buffers are on the nets of the lanes.

The final layout (run 035), placed with the layer RC fit of the frozen block
and a placement margin of 70 ps (section 14.1), holds 108,273 placed cells,
195 more than run 019: its repair adds 10,364 buffers (9.6%), the ports take
715 and hold repair 36 before the tree, and the units' own cells come to
97,158. The table above stays that of run 019; ``make cell-table`` on the
placed DEF of run 035 gives the new one.

The routed block of run 035 holds 127,071 cells, and 127,083 with the ECO of
run 038 (section 15.2), because the
clock tree and the hold repairs come after placement and add 1,225 clock
buffers and 15,605 hold buffers (run 028: 125,351 cells, 1,244 and 13,944). Two thirds of the buffers that the layout has added by
then are on the nets of the lanes, the check state and the message buffer.

Halving the lanes saves little. At 64 lanes each lane serves two check rows, so
the row states stay at 128 rows, and the pipeline registers and the sequencer's
tables stay the same. The 64-lane block places 3,300 cells fewer than the
128-lane one (run 008).

-----------
4. Memories
-----------

4.1 Macros
~~~~~~~~~~

The memories are the kit's single-port fakeram macros, so every access plan
gives each macro at most one access a cycle. They are listed below.

==============  ==================  =====  ==========  ==============================================
Store           Macro               Count  Word        Access
==============  ==================  =====  ==========  ==============================================
Posterior       fakeram7_64x256     2 x 3  768 bits    one read and one write a beat, in different banks
Message buffer  fakeram7_64x256     5      1280 bits   pair writes on even beats, pair reads on odd beats
Check state     fakeram7_256x256    2      256 bits    one macro written and the other read an iteration
Generator       fakeram_256x128     1      128 bits    loaded over APB, read by the encoder
==============  ==================  =====  ==========  ==============================================

A macro output is registered in the cycle it arrives, and a macro's address,
data, chip-enable and write-enable come straight from flip-flops. The macros
have no write mask, so every write is a whole word. fakeram7_64x256 ships
without a behavioural model, so the project writes one for each of the three
macro types in the same style. The Liberty views of all three are typical-only
(section 14).

4.2 Posterior word
~~~~~~~~~~~~~~~~~~

A posterior word holds one block-column as 128 posteriors of 6 bits, lane r at
bits [6r + 5 : 6r]. A bank is three macros side by side, and macro m of a bank
holds bits [256m + 255 : 256m]. Column c of a rate sits in bank
``column_bank(rate, c)`` at address ``column_address(rate, c)``. The addresses
of a bank count up from 0 in column order, and no bank holds more than 64
columns.

A column is stored in the rotation of the last edge that wrote it. A word with
stored rotation t holds rot(P, t), where P is the column in natural bit order,
so lane r holds bit (r + t) mod 128. A column is loaded with rotation 0.

4.3 Message pair word
~~~~~~~~~~~~~~~~~~~~~

A message buffer word holds the Q5 messages (section 5) of two consecutive
edges of a layer. Pair j holds edge 2j with lane r at bits [5r + 4 : 5r] and
edge 2j + 1 with lane r at bits [640 + 5r + 4 : 640 + 5r]. Macro m of the five
holds bits [256m + 255 : 256m]. Pair j of layer l is at address
32 (l mod 2) + j, so phase 1 of a layer and phase 2 of the layer before it use
different halves of the buffer. A layer holds at most 28 pairs. When d is odd
the upper entry of the last pair is not used.

4.4 Check-state words
~~~~~~~~~~~~~~~~~~~~~

The check state of a layer is the final state of each of its 128 check rows
and the sign of each of its edges, kept for the next iteration.

The state of check row r is 13 bits: min1 at [2:0] and min2 at [5:3], both
scaled by NORM (section 5.2), pos at [11:6] and the sign product sp at [12]. The 128 row states of a layer form a
1664-bit vector with row r at bits [13r + 12 : 13r]. It is stored as seven
words, word w holding bits [256w + 255 : 256w] and the upper 128 bits of word
6 unused. The state words of layer l are at addresses 7l to 7l + 6.

Sign word j of a layer holds the Q5 signs of edges 2j (bits [127:0]) and
2j + 1 (bits [255:128]), with row r at bit r of each half. The sign words of
layer l are at ``layer_sign_base(rate, l)`` + j for j = 0 to ceil(d/2) - 1.
The sign words follow the state words, and each layer starts on a new word.
The occupancy of one macro at each rate follows from the layer degrees and is
given below.

====  ===========  ==========  =====
M     State words  Sign words  Total
====  ===========  ==========  =====
6     42           141         183
8     56           145         201
10    70           150         220
====  ===========  ==========  =====

The construction script refuses a layout that exceeds 256 words.

4.5 Generator word
~~~~~~~~~~~~~~~~~~

A generator word is the first row g of one dense circulant, bit t equal to
g[t], at the address given in section 2.5. It is written whole, from the four
32-bit data registers of the APB port, and read by the encoder one word every
8 cycles.

---------------------
5. Decoder arithmetic
---------------------

The rules below are bit-exact, and the reference model implements them.

5.1 Load and LLRs
~~~~~~~~~~~~~~~~~

There are four LLR tables of eight 6-bit two's complement entries. A code
bit's 3-bit read-level index x selects entry x of the table chosen for the
codeword. The mapper clamps -32 to -31. After reset entry x of every table is
14 - 4x, as listed below.

=====  ===  ===  ===  ===  ===  ===  ===  ===
Index  0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
LLR    14   10   6    2    -2   -6   -10  -14
=====  ===  ===  ===  ===  ===  ===  ===  ===

Block-column j receives the LLRs of its 128 bits as its posteriors, stored with
rotation 0. Posteriors are 6-bit two's complement from -31 to +31, and the hard
decision of a posterior P is 1 when P < 0.

5.2 Iterations and layers
~~~~~~~~~~~~~~~~~~~~~~~~~

Iterations are numbered from 1 to MAX_ITER. Each runs layers 0 to M - 1 in
order, and each layer runs its edges e = 0 to d - 1 in the order of the edge
list. For each edge and each check row r, P is the posterior read and rotated
into lane r, that is bit (r + s) mod 128 of the edge's column.

Phase 1 runs for every edge of the layer:

* R_old is 0 in iteration 1. Otherwise it is formed from the layer's state of
  the previous iteration (min1o, min2o, poso, spo) and the edge's stored sign
  so. With m = min2o when poso = e and m = min1o otherwise, the magnitude is
  floor(m x NORM / 8), and R_old is its negative when spo XOR so is 1.
* Q = P - R_old, and Q5 is Q saturated to -15 to +15. Q5 is stored in the
  message buffer. Its sign is Q5 < 0, and mag3 = min(abs(Q5), 7).
* The running state starts at min1 = 7, min2 = 7, pos = 0 and sp = 0. If
  mag3 < min1, then min2 takes min1, min1 takes mag3 and pos takes e.
  Otherwise, if mag3 < min2, min2 takes mag3. sp is XORed with the sign.
* The syndrome of row r is the XOR over the layer's edges of the hard decision
  of P as read.

Phase 2 runs for every edge once the final state is known. With m = min2 when
pos = e and m = min1 otherwise, the magnitude is floor(m x NORM / 8), R is its
negative when sp XOR sign(Q5) is 1, and P_new = Q5 + R saturated to -31 to +31.
P_new is written back in lane order, so the column's stored rotation becomes
the edge's shift. The final state and the Q5 signs of every edge are stored for
the next iteration. The decoder stores min1 and min2 already scaled, as
floor(m x NORM / 8), so phase 2 and the next iteration need no multiplier. This
gives the same messages as scaling on every use, because NORM is fixed for the
codeword.

The min-sum form with a 4-bit message (sign and 3-bit magnitude) and a
normalization of NORM / 8 follows the layered min-sum of (FPGA Verification of
a Single QC-LDPC Code for 100 Gb/s Optical Systems without Error Floor down to
BER of 10^-15, sections 2 and 3).

5.3 Stopping
~~~~~~~~~~~~

A layer is clean when the syndrome of every row is 0. A verify pass reads
every layer in the same order and with the same rotations as an iteration and
writes nothing, so it finds whether the stored posteriors form a codeword. A
verify pass follows every iteration in which every layer read clean. It also
follows iteration MAX_ITER whether or not that iteration read clean. The
write-back of a layer that read dirty can correct the last wrong bits, so the
word can be a codeword at the end of an iteration that did not read clean.
With MAX_ITER = 1, for example, a word whose errors are all corrected in
iteration 1 is decoded.

Decoding ends only after a verify pass. If every layer of the verify pass
after iteration i is clean, decoding ends with success. If a layer is dirty,
iteration i + 1 follows when i is below MAX_ITER, and otherwise decoding ends
with failure. The iteration count in the status is the number of iterations
run, that is i on success and MAX_ITER on failure. In both cases the hard
decisions of data columns 0 to 63 are delivered as they stand, each de-rotated
to natural bit order.

NORM (4 to 8, default 6) and MAX_ITER (1 to 31, default 10) come from the CTRL
register. A codeword uses the CTRL values and the LLR table in force when its
first beat is accepted at the soft input, as the LDPC Codec Interface
specifies for writes that meet a codeword.

-------------------
6. Decoder schedule
-------------------

The decoder schedule is specified beat by beat in the LDPC Codec Decoder
Schedule document, which the RTL and the reference model follow exactly. This
section summarizes it. A beat is one cycle at 128 lanes and two cycles at 64
lanes, where the lanes take rows 0 to 63 in one cycle and rows 64 to 127 in the
other. Every rule is given in beats and holds at both lane counts, and every
memory keeps whole words. Beat 0 is the read of the first edge of iteration 1,
and odd and even beats are counted from there.

6.1 Edge pipeline and phase 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge k of a layer is read at beat R_k and passes the steps below.

========  ============================================================================
Beat      Step
========  ============================================================================
R_k       posterior read issued to the column's bank and address
R_k + 1   macro output registered
R_k + 2   shifter stage 1 registered (rotation by multiples of 8 lanes)
R_k + 3   shifter stage 2 registered (rotation by 0 to 7 lanes), in lane order
R_k + 4   Q, its sign and magnitude, and the syndrome of each row
R_k + 5   running state updated
========  ============================================================================

The shift applied to an edge is (s - t) mod 128, where s is the edge's shift and
t the column's stored rotation. The sequencer keeps the stored rotation of
every column (74 x 7 bits) and updates it at each posterior write, so load,
decode, the verify pass and output form their shifts by the same rule.

The final state of a layer moves to the held state at the end of beat
R_last + 5, with its magnitudes scaled by NORM (section 5.2). Phase 2 starts
at T_0, the first odd beat at or after R_last + 4. Message pair j is read at
T_0 + 2j, and edge k is written back at W_k = T_0 + 3 + k in the rotation of
its edge. Pairs are written on even beats and read on odd beats, so the message
buffer never takes a read and a write in one beat. When no stall falls inside
a layer, edge 0 is written back d + 6 or d + 7 beats after its read, and every
later edge sooner after its own, so the layer loop spans at most d + 8 beats
counted inclusively. The RTL asserts in every layer that edge 0 is written back
at most L + 8 beats after its read, where L is the span of the layer's reads in
beats.

6.2 Stall reasons
~~~~~~~~~~~~~~~~~

Edges are read in list order, at most one a beat, across layers and passes. An
edge is read in the first beat R that meets the five rules below, and no other
reason delays a read. A stall beat is counted against the first rule that
fails.

1. Column. Every write-back of the edge's column by an earlier layer falls in a
   beat before R.
2. Bank. No posterior write falls in beat R in the bank of the column.
3. Held state. The last edge of a layer is read at R >= T_0' + d' - 4, where
   T_0' and d' belong to the layer before it. Two phase 2 streams then never
   overlap, also when a shorter layer follows a longer one. A layer of a verify
   pass has its T_0 as if it had a phase 2.
4. Check state. For the first edge of a layer that reads check state, the
   read of the seventh old-state word (section 6.3) has been issued by beat R.
5. Message pair. In an iteration, the unpaired last edge of a layer of odd
   degree is read at least two beats after the edge before it. The last full
   pair has then gone to the message buffer and its signs to the check state
   before the unpaired edge takes the pair register.

6.3 Check-state access
~~~~~~~~~~~~~~~~~~~~~~

Iteration i writes check-state macro (i mod 2) and reads macro
((i - 1) mod 2), and iteration 1 reads nothing. Layer 0 of every pass after the
first reads check state from the macro that the pass before it wrote, because
the kind of that pass is not yet known when it starts (section 6.4). Each macro
takes one access a beat, granted in the order of the table below.

================  ==============================================================
Access            Beat
================  ==============================================================
sign read j       R_2j + 1, in a layer that reads check state
sign write j      ready at R_2j+1 + 6 in an iteration (R_d-1 + 6 for an unpaired
                  last edge), written in that beat, or in the next beat when a
                  sign read of the same macro takes it
state write       seven words straight from the held state, one a beat, from
                  R_last + 7 in an iteration
state prefetch    seven words of the next layer that reads check state, into a
                  staging buffer, from R_0 + 6 of the current layer
================  ==============================================================

The check state needs no write buffer. A waiting sign word stays one beat at
most in the write-data register of its macro, because sign reads of one macro
are never in consecutive beats. The seven state words of a layer are all
written before the next layer's held state is due. The RTL asserts both facts.
The reference model counts at most one check-state stall beat an iteration,
only at M = 10 and in layer 1, whose old-state prefetch shares its macro with
the last sign and state writes of the iteration before.

6.4 Passes and stopping
~~~~~~~~~~~~~~~~~~~~~~~

The next pass starts as soon as the read order allows, before the syndrome of
the last layer of the current pass is known. That syndrome is known at the end
of beat R_last + 5 and resolves the started pass as listed below.

===============================  ===================  ===================
Current pass                     Every layer clean    Some layer dirty
===============================  ===================  ===================
iteration i, i < MAX_ITER        verify pass of i     iteration i + 1
iteration MAX_ITER               verify pass          verify pass
verify pass of i, i < MAX_ITER   success              iteration i + 1
verify pass of MAX_ITER          success              failure
===============================  ===================  ===================

The resolution falls no later than beat R_0 + 5 of the started pass, before
its first write of any kind, and a started pass that decoding does not need
writes nothing. A verify pass reads posteriors and forms syndromes only. It
writes no check state, message or posterior, and layer 0 of it reads its signs
and old state like the iteration that it may turn out to be and uses neither.
When decoding ends, output begins once every write-back of the last iteration
has been made. The first output beat can be taken at the edge E x 128 /
``LANES`` + 12 cycles after the edge that accepts the beat with ``soft_last``
(E x 128 / ``LANES`` + 23 at 64 lanes), where E is the beat at which decoding
ends, counted from beat 0. ``dec_valid`` rises one cycle before that edge. The
time is the same for every rate and sequence of passes.

The verify pass after iteration MAX_ITER has the schedule of any verify pass,
and decoding ends at beat R_last + 5 of its last layer. A codeword that uses
all MAX_ITER iterations, whether it then succeeds or fails, therefore spends
one verify pass between beat R_last + 5 of iteration MAX_ITER and the end of
decoding. That time equals the length of a verify pass in the report of
``python3 model/schedule.py`` and is listed below.

====  =====  =========  =========
M     Beats  128 lanes  64 lanes
====  =====  =========  =========
6     310    310        620
8     317    317        634
10    300    300        600
====  =====  =========  =========

6.5 Iteration cycles and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycles of iteration i are counted from the beat of its first edge read to
the beat of the first edge read of the next pass, times 128 / ``LANES``. Every
iteration is followed by a pass and is counted, and no verify pass is
counted. The register ITER_CYCLES keeps the longest count since it was
cleared and the last one.

The reference model (``python3 model/schedule.py``) counts every beat of every
pass. The longest iteration of each rate is listed below with its stall beats
by rule, its length in beats and its length in cycles at each lane count.

====  =====  ======  ====  ====  =====  ====  =====  =========  =========
M     Edges  Column  Bank  Held  Check  Pair  Beats  128 lanes  64 lanes
====  =====  ======  ====  ====  =====  ====  =====  =========  =========
6     279    61      2     1     0      3     346    346        692
8     287    24      17    7     0      3     338    338        676
10    295    0       11    3     1      2     312    312        624
====  =====  ======  ====  ====  =====  ====  =====  =========  =========

The bound applies at M = 10. It is 380 cycles at 128 lanes and 680 cycles
(340 beats) at 64 lanes, which leaves 85 and 45 stall beats against the 17
that the model counts. The workload run measures 312 cycles at 128 lanes and
624 cycles at 64 lanes, equal to the model.

6.6 Load and output
~~~~~~~~~~~~~~~~~~~

Load and output use the shifter while the layer loop is idle, so one codeword
is decoded at a time. During load the beat of block-column j is mapped and
written to the column's bank and address with rotation 0. Output reads data
columns 0 to 63 in order, rotates each by (128 - t) mod 128 into natural order
and sends the hard decisions, one beat a column, through the port register and
a ring of three entries behind it.

The soft input has no buffer. ``soft_ready`` is a register, high while the
decoder is idle or loading until the beat with ``soft_last`` is taken, and at
64 lanes high in every other cycle only, since a beat takes two cycles. The
configuration of a codeword (rate, table select, tag, NORM and MAX_ITER) is
taken with its first beat, and the next codeword is accepted only after the
last output beat of the one before has been sent.

----------
7. Encoder
----------

7.1 Data path
~~~~~~~~~~~~~

The encoder takes 64 data beats and passes each to the codeword output through
registers, because no combinational path may join two ports. Each data beat j
is added into the accumulators of its four circulants by four 128-bit rotators,
accumulator ``data_row(rate, j, k)`` taking rot(d_j, ``data_shift(j, k)``), so
input takes one cycle a beat. Accumulator i then holds block-row i of Hd d.

The multiply forms parity block i as the XOR over k of G(i, k) times
accumulator k. It reads generator word GEN_BASE + i M + k once every 8 cycles
and consumes 16 of its bits a cycle, each set bit t adding rot(accumulator k,
t). Parity blocks are formed in order of i, and each is sent as soon as it is
complete. A block is started only when the output has room for its parity
beat, so the multiply never stops inside a block. The codeword leaves as the 64
data beats followed by the M parity beats, ``cw_last`` on the last.

The codeword output holds four beats, in the port register and a skid buffer of
three entries. ``enc_ready`` is a register, computed from the beats held or
reserved, the beat in the rotator stage and ``enc_last`` of a beat being
accepted, so that every beat that can still arrive after it falls finds an
entry.

7.2 Cycle budget
~~~~~~~~~~~~~~~~

A codeword costs 64 input cycles, 8 M^2 multiply cycles (M^2 dense circulants
at 8 cycles each) and M parity beats, counted as if none overlapped. The totals
before pipeline registers are given below.

====  =====  ========  ======  =====  =================
M     Input  Multiply  Parity  Total  Left for pipeline
====  =====  ========  ======  =====  =================
6     64     288       6       358    542
8     64     512       8       584    316
10    64     800       10      874    26
====  =====  ========  ======  =====  =================

At M = 10 the pipeline may therefore add at most 26 cycles to meet the bound of
900. The encode time is measured from the first data beat accepted to the last
parity beat sent, with no back-pressure, and the sustained workload run prints
it as ``FIGURE encode_cycles``. It is 869 cycles at M = 10 at either lane count
(workload run), less than the total above because every parity beat but the
last leaves while the multiply goes on. The next codeword is accepted once the
last beat of the current one has been sent.

7.3 Generator protection
~~~~~~~~~~~~~~~~~~~~~~~~

While GEN_VALID is clear the encoder takes no first beat of a codeword. A
codeword whose first beat was taken goes on taking its beats whatever
GEN_VALID is, and completes with the words it started with. A generator write
is refused while GEN_VALID is set or a codeword is in the encoder, so the words
cannot change under a multiply and the multiply's reads never meet a write on
the single-port macro.

To reload, firmware clears GEN_VALID, waits until STATUS shows the encoder
idle, writes the words and sets GEN_VALID again. Clearing GEN_VALID in the
middle of a codeword is legal. The codeword then completes with the old words
before the encoder shows idle, and the reload is taken after it.

--------------------
8. Clocks and resets
--------------------

8.1 Clocks
~~~~~~~~~~

The block has two clocks, listed below.

========  =========  =================================  ========================================
Clock     Frequency  Shift mode                         Domain
========  =========  =================================  ========================================
``clk``   1.0 GHz    10 ns from the tester              decoder, encoder, register file, memories
``pclk``  100 MHz    10 ns from the tester              APB slave and its half of the crossing
========  =========  =================================  ========================================

``clk`` has one tree built from the fixed subset of clock buffers and
inverters, with the SRAM clock pins on the register tree. Its targets at SS are
40 ps of skew and 350 ps of insertion delay. Before the tree is built, each
clock gate whose registers span more than 90 um is copied once for each region
of about 90 um of its registers, so that no gated branch runs across the die
(55 copies in run 035). The copies are the same cell on the same clock,
enable and test inputs. After the tree, the leaf of each SRAM clock pin moves
beside the pin where a free place lies within 10 um, and takes the clock
buffer with which the pin arrives nearest the registers' mean at SS. On the
routed layout, a register alone at the end of a leaf wire over 60 um gets a
copy of its clock gate beside it, fed from a nearby net that carries clock
gates, and a leaf more than 12 um from the centre of its registers is split
in two; each such mend is kept only if the skew rises at neither the slow nor
the fast corner (run 032).

8.2 Resets
~~~~~~~~~~

Each reset belongs to one domain. ``rst_n`` resets the ``clk`` domain and
``presetn`` the ``pclk`` domain. Each pin is sampled by a two-stage
``ldpc_reset_sync`` on the clock of its own domain, and both its assertion and
its release pass through the two stages. The logic behind it resets
synchronously, because no scan flip-flop of the library has an asynchronous
reset. Datapath registers have no reset. A clock gate in front of a register
with a reset has the reset in its enable, so a reset reaches registers behind
a closed gate.

Neither stage has an asynchronous clear. A reset that fell through the stages
at once would reach the D inputs of synchronous-reset flip-flops and the
enables of clock gates at any time in the cycle, where it could leave a ready
or valid register metastable while the neighbours on the same ``clk`` run on,
or cut a gated clock pulse short. Taken on the clock, the synchronized reset is
an ordinary timed path from the second stage.

The edges at which the logic enters and leaves reset are specified in the
LDPC Codec Interface, sections 9.1 and 9.2. A reset must be held low for at
least four cycles of its own clock with that clock running, so that the logic
takes the reset at three edges or more whatever the phase of the pin, and the
stages are set from any power-up state.

What each reset does alone is given below.

==========================  ==============================================================
Reset                       Effect
==========================  ==============================================================
``rst_n`` alone             aborts every codeword in flight, drops ``soft_ready``,
                            ``enc_ready``, ``dec_valid`` and ``cw_valid``, returns every
                            register to its default and clears GEN_VALID. The generator
                            memory keeps its words. APB accesses end with PSLVERR until
                            the core is seen out of reset.
``presetn`` alone           abandons the APB access in progress. The core keeps running
                            with its registers, and a write that the core had taken takes
                            effect exactly once.
==========================  ==============================================================

The outcome at the ports of each reset, alone, together, in mid-traffic and
around an APB access, is specified in the LDPC Codec Interface document.

8.3 Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

The only data crossing carries APB accesses into ``clk`` by a four-phase
request and acknowledge through ``ldpc_sync``. The address, write data and read
data are held stable while they cross. A second synchronized level tells the
``pclk`` side that the core is out of reset. While it is low every access ends
with PSLVERR, and an access pending when it falls ends with PSLVERR. The
``pclk`` side raises no new request until the acknowledge is low, and it starts
an access on ``apb_psel`` whether or not ``apb_penable`` is already high, so an
access that began while its logic was still in reset is served.

After a core reset the level stays low for 64 ``clk`` cycles, and then rises
once the core sees the request low. Both conditions are needed. A request still
high may be one that the core carried out just before the reset, and must not
be taken twice. A request that the ``pclk`` side raised while it still saw the
level of before the reset is ended with PSLVERR as soon as the low arrives, so
the core must not take it in the meantime. The low reaches the ``pclk`` side
within three ``pclk`` periods of the reset's start (one to capture it, one for a
metastable capture and one through the second stage), and the dropped request
comes back within three ``clk`` cycles, 33 ns in all. A reset pulse of four
cycles is sampled low at three edges or more, and the count opens the core at
the 64th edge after the release, so the level stays low for 66 ns or more. That
covers three ``pclk`` periods and three ``clk`` cycles for ``pclk`` down to
about 47.6 MHz.

LLR table writes are refused with PSLVERR while a codeword is being loaded. The
core tries the write in a single cycle and refuses it if the decoder is loading
in that cycle, so a load that pauses at the soft input never holds an APB
access open, and every request is acknowledged within a few ``clk`` cycles of
its arrival.

``ldpc_sync`` has no reset, so its output follows the far side as soon as the
reset of its own domain ends. The held address, write flag and write data on
the ``pclk`` side have no reset either, so an APB reset cannot change them
while the core may still be taking the request.

--------
9. Modes
--------

The block has two modes, listed below.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ==============================================
``func``   0            0              ``clk`` at 1.0 GHz, ``pclk`` at 100 MHz
``shift``  1            1              ``clk`` and ``pclk`` at 10 ns from the tester
=========  ===========  =============  ==============================================

In ``shift`` the clock gates are held open by their test enable and the reset
synchronizers pass their reset straight from the pin, so the tester controls
every flip-flop. Both modes are timed at sign-off.

-------------------
10. Test structures
-------------------

Every flip-flop is a scan flip-flop except the two stages of each reset
synchronizer, which ``test_mode`` bypasses. The flow inserts 16 chains.
Chains 0 to 14 hold the ``clk`` domain in balanced lengths and chain 15 holds
the ``pclk`` domain. No chain ends on the first stage of a synchronizer. The
RTL ties ``scan_out`` to 0, and the chain lengths come from the scan insertion
run.

Clock gates are ``ldpc_clock_gate`` around the kit's integrated clock gate,
with its test enable on ``scan_en``. They gate the encoder accumulators, the
lane state registers, the LLR tables and each idle datapath.

-------------
11. Floorplan
-------------

11.1 Core area
~~~~~~~~~~~~~~

The core area is the synthesized cell area with scan plus the macro area,
divided by the starting utilization of 52%. The macro area follows from the
kit's macro views.

==================  ===============  =====  ===========
Macro               Size (um)        Count  Area (um2)
==================  ===============  =====  ===========
fakeram7_64x256     33.25 x 46.80    11     17,117
fakeram7_256x256    33.25 x 84.00    2      5,586
fakeram_256x128     16.72 x 84.00    1      1,404
Total                                14     24,107
==================  ===============  =====  ===========

The plan assumed about 10,000 um2 of cells, which gives (10,000 + 24,107) / 0.52,
about 65,600 um2, for example 259 um x 253 um. The RTL is frozen at commit
``b2266b4``. At 128 lanes it synthesizes to 13,928 um2 of cells and 1,436 um2
of scan, so the 52% rule gives the outline below (run 016), inside the allowed
aspect of 1 to 1.3. A later change of the RTL needs a reason from a report, a
review or a failing test.

==============  ===================
Outline         Size (um)
==============  ===================
Die             279.936 x 279.840
Core            275.6 x 275.5
==============  ===================

The outline is fixed in the floorplan settings as the die area and the core
area from (2.16, 2.16) to (277.776, 277.680) um, which is 78,337 um2 of die.
The floorplan step applies the 52% rule again to the netlist it is given and
warns where the rule would now give another outline, but a new synthesis
result or an ECO cannot move the die.

11.2 Regions
~~~~~~~~~~~~

Macros are placed by script with their pin edge facing the logic they serve.
fakeram pins are all on the macro's west edge on M4, so a macro whose pins face
east is mirrored about the vertical axis (MY). The regions from west to east
are given below.

======  ==========  ===========================================================================
Region  Width (um)  Contents
======  ==========  ===========================================================================
A       34          posterior macros, mirrored, pins east, banks interleaved from the south:
                    P0.0, P1.0, P0.1, P1.1, P0.2
L       80          shifter and lanes, LLR mapper at the south end, decoded-output register at
                    the north end
B       34          P1.2 and message buffer V0 to V3, pins west
C       10 + 34     a 10 um channel for pin access, then check state CS0 and CS1 and message
                    buffer V4, pins west, wired to L over B
E       48          encoder from ``enc_*`` (north) to ``cw_*`` (south), APB logic on the east
G       17          generator macro on the east edge, pins west, in the south half
======  ==========  ===========================================================================

The widths add up to 257 um. In a wider core the logic columns L and E share
the extra width in proportion to their widths above. Columns A and B each stack
five macros of 46.8 um (234 um) and column C stacks 214.8 um, all within the
core height.
The macros block M1 to M4 only, so the wide buses to L cross columns B and C on
M5 and M6. The 10 um channel gives the pins of CS0, CS1 and V4 room to leave on
M4 and climb to M6. Narrow channels between macros hold no standard cells, and
room is left beside the SRAM input pins for hold buffers.

11.3 Pins
~~~~~~~~~

The interfaces sit on the edges nearest their partners in the controller. The
pin counts of each edge are listed below.

=====  =================================  ====
Edge   Interfaces                         Pins
=====  =================================  ====
South  soft input, codeword out           531
North  decoded out, encoder in            280
East   APB                                83
West   clock, reset, scan and test        36
=====  =================================  ====

On the south edge the ``soft_*`` pins span column L and the ``cw_*`` pins
column E, and on the north edge the ``dec_*`` pins span column L and the
``enc_*`` pins column E. The APB pins, with ``pclk`` and ``presetn``, take the
upper 45% of the east edge, above the generator macro, and the clock, reset and
test pins the upper tenth of the west edge. The soft-input and codeword-out
registers sit within a few microns of their south pins. Pins are on M5 on the
north and south edges and on M4 on the east and west edges, so that no pin lies
on a reserved M7 track.

----------------------------
12. Power grid and IR budget
----------------------------

The supply mesh is on M8 and M9. Below it the grid has the cell rails, a grid
over each macro that reaches its M4 supply pins, and the fewest straps that
bring the mesh down to the rails within the drop limit. Each lower strap counts
against the signal tracks of its layer.

The rails are M1 and M2 wires of 18 nm, at 70 and 46 ohm/um, so a cell's drop
rises fast with its distance from the nearest M5 strap. The M5 straps of each
net stand every 10.75 um, where the rails are fed from both sides. A row that
ends at a macro is fed from one side only, so where a net's nearest strap on
the row's side stands more than 3 um from that end, the net gets one strap
more within 3 um of it (seven in run 035). Without them the VSS rails at
column A's row ends ran 7.8 um to their first strap and dropped 3.08% of the
supply (run 034).

Static IR drop on each rail is at most 3% of the supply. The macros are taken
at the powers below.

==================  =====  ==========  ==========
Macro               Count  Each (mW)   Total (mW)
==================  =====  ==========  ==========
fakeram7_64x256     11     2.0         22.0
fakeram7_256x256    2      4.0         8.0
fakeram_256x128     1      2.5         2.5
Total               14                 32.5
==================  =====  ==========  ==========

The logic power comes from the activity of the sustained workload run. In the
chip the top level's drop to the block's supply pins adds to the block's own,
so the 3% is the block's share of the chip's budget.

-----------------------------
13. Layers and M7 reservation
-----------------------------

Signals use M1 to M7 and the supply mesh uses M8 and M9. The layers of the kit
are used as listed below.

=====  ==========  ==========  ===================================================
Layer  Direction   Pitch (nm)  Use
=====  ==========  ==========  ===================================================
M1     vertical    36          cell pins and local routes
M2     horizontal  36          cell rails and local routes
M3     vertical    36          local routes
M4     horizontal  48          macro pins and blockage, east and west pins
M5     vertical    48          buses over the macro columns, north and south pins
M6     horizontal  64          buses from columns A, B and C to L
M7     vertical    64          routes, one track in three held by the top level
M8     horizontal  80          supply mesh
M9     vertical    80          supply mesh, block supply pins
=====  ==========  ==========  ===================================================

One M7 track in three, across the whole block, is left empty for the top
level's routes over the block. The reserved tracks are every third track of the
kit's M7 grid, starting with the third track from the block's west edge, at
x = 0.144 um + k x 0.192 um from the block origin. No block shape, pin or
strap may lie on a reserved track. A 259 um wide block has about 4,047 M7
tracks, of which 1,349 are reserved. The 80 um lane column keeps about 833 of
its 1,250 M7 tracks, so the north-south traffic of the lanes runs mainly on M5
(1,666 tracks in 80 um).

------------------
14. Timing budgets
------------------

14.1 Core clock
~~~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The period of
1000 ps loses 30 ps of setup uncertainty, which leaves 970 ps. With 5% OCV the
late data path is derated by 1.05, so a register-to-register path whose clock
paths are shared may take at most 970 / 1.05 = 924 ps before the capture
flip-flop's setup. On the unshared part of the clock tree the derate costs up
to 5% of the launch and capture branches, at most 35 ps for a 350 ps tree with
nothing shared. Hold is checked with 10 ps of uncertainty.

Each pre-route stage (floorplan, placement, clock tree and global route) keeps
a setup margin above zero slack, set in the technology set-up, so that the
slack lost to extraction at sign-off stays within it. A margin is derived from
the margin table of the final layout. For each of the 1,000 ends that are worst
after OpenRCX extraction at SS, the loss is its slack as the stage estimates it
less its extracted slack, and the margin must be at least the 95th percentile
of these losses. The margins and losses of the final layout (run 035) are
listed below.

==============  ========  ========  ================================
Stage           Margin    95% loss  Estimate
==============  ========  ========  ================================
floorplan       100 ps    220.6 ps  ideal clocks, no wires
placement       70 ps     68.1 ps   ideal clocks, placement wires
clock tree      40 ps     22.0 ps   propagated tree, placement wires
global route    25 ps     -5.9 ps   the stage's own report
==============  ========  ========  ================================

The placement margin was raised from 60 to 70 ps when the layouts built with
the layer RC fit of the frozen block lost 65.7 to 67.6 ps there (run 031).
The clock tree and global route keep more than the rule asks, because the hold
repair that follows each of them takes some setup slack. The floorplan stage
misses the rule, and three attempts have not met it. A margin of 200 ps (run
020) made the floorplan repair size the netlist up for an estimate without
wires, and the loss of that layout rose with it, to 221.6 ps. Wire loads by
fanout, fitted to the extraction of the routed block, left 119 to 184 ps at the
95th percentile, and the median wire load read by the floorplan stage brought
the estimate of the worst end within 3.3 ps of extraction but left 204.9 ps at
the 95th percentile (run 027). Before placement no estimate tells which nets
are long, so the losses spread over 120 to 230 ps between the 5th and 95th
percentiles. The margin therefore stays at 100 ps and the floorplan row is an
open item.

Long paths are fixed in the RTL until placed timing at SS, with scan, clock
gates, OCV and uncertainty, is within 50 ps of the period. SLVT cells are at
most 25% of instances and LVT is unrestricted.

14.2 Macro paths
~~~~~~~~~~~~~~~~

The macro views are typical-only, so sign-off derates them by 10% and every
figure that rests on them is an estimate. A macro output arrives 218 ps after
its clock in its Liberty view, 240 ps with the derate and 252 ps with the OCV
derate on top. A macro input needs 50 ps of setup, 55 ps derated. A macro
output is therefore registered in the cycle it arrives, no logic sits between a
register and a macro input, and the 768-bit posterior and 1280-bit message
paths spend the rest of their cycle on wire. The SRAM inputs need 50 ps of hold
at every corner.

14.3 Layer loop
~~~~~~~~~~~~~~~

The shifter spans the whole lane column, about 250 um, so it takes two stages,
of four and three mux levels. The minimum update is a one-cycle recurrence on
3-bit values. Any register added to the layer loop costs a beat in every layer,
so the loop keeps the depth of section 6.1.

14.4 Ports
~~~~~~~~~~

Port budgets are external delays relative to the mean clock arrival at the
registers, so the insertion delay does not consume them. Every port is
registered inside the block, and the internal time of each, before OCV, is the
period less the budget and the uncertainty, as listed below.

====================  =====  ===========  ======  ==================
Ports                 Clock  Period (ps)  Budget  Internal time (ps)
====================  =====  ===========  ======  ==================
``soft_*``, ``cw_*``  clk    1,000        400 ps  570
``dec_*``, ``enc_*``  clk    1,000        500 ps  470
``apb_*``             pclk   10,000       5 ns    4,970
other ports, func     clk    1,000        500 ps  470
every port, shift     both   10,000       3 ns    6,970
====================  =====  ===========  ======  ==================

The reset pins are sampled by the first stage of their synchronizers, so only
their arrival there is bounded, to one ``clk`` period.

A same-cycle path from ``enc_valid`` (north, 500 ps) to ``cw_valid`` (south,
400 ps) would leave 70 ps for 259 um of wire and logic, which is why no
combinational path joins two ports. Every ready is a register. ``soft_ready``
needs no buffer behind it, because it falls in the cycle after the beat with
``soft_last`` is taken. ``enc_ready`` has the four-beat output of section 7.1
behind it, and ``dec_ready`` only enables the decoded-output port register and
the ring behind it (section 6.6).

14.5 Crossing paths
~~~~~~~~~~~~~~~~~~~

Paths between ``clk`` and ``pclk`` registers are bounded by a maximum delay of
1.0 ns instead of being cut. The held address, write data and read data then
settle within one ``clk`` cycle, well before the synchronized request or
acknowledge that qualifies them is seen.

------------------------------------
15. Verification and sign-off set-up
------------------------------------

15.1 Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bit-exact reference model comes before the RTL. It implements sections 5 and
6, generates the test vectors from seeded noise and counts the beats of every
pass. The self-checking top-level testbench is written from this specification
and the interface document by a different author than the RTL. It checks every
output beat and status against the model, and every ready and valid against
the reset rules. Each run is one simulation, chosen by its test name and seed,
and the runs are listed below.

=================  =================================================================  ===========
Run                Covers                                                             Findings
=================  =================================================================  ===========
``workload``       16 codewords at M = 10 back to back with 22 encodes alongside,     R3, R10,
                   ITER_CYCLES and encode time against their bounds, the traffic      S6
                   window for the power activity
``rates``          every decoder case of the test set at all three rates (verify      R1, R2, R4,
                   pass clean and dirty, min1 beyond position 31, other NORM and      S2
                   tables, corrected in the last allowed iteration with MAX_ITER
                   of 1 and 10, failing) and every encoder case, DEC_COUNT
``backpressure``   random gaps on both inputs, random ready on both outputs, wrong    R10
(seeds 1 and 2)    framing at random, ITER_CYCLES and the counters afterwards
``apb``            register defaults, reads and writes, refused CTRL values,          R7, S1,
                   read-only, unmapped and unaligned addresses, LLR tables,           S4
                   generator loading and GEN_ADDR wrap, generator writes refused
                   while GEN_VALID is set or a codeword is in the encoder, a
                   reload with GEN_VALID cleared in the middle of a codeword,
                   STATUS, counter clears, LLR table writes refused during a
                   paused load, an APB reset during one with a CTRL write right
                   after it, CTRL and LLR writes during traffic
``core_reset``     ``rst_n`` alone in mid-traffic with both outputs stalled, an       R5, R8,
(seeds 1 and 2)    access pending at the reset, accesses in reset and across its      S3, S5
                   end, a soft beat, an encoder beat and a read in the first cycle
                   after it, every register default read back, short resets
                   stepped across a write, both resets together
``apb_reset``      ``presetn`` alone in mid-traffic, inside reads and writes at       R5, S5
(seeds 1 and 2)    several points of the access, a read and a write in the first
                   cycle after it
``framing``        early, missing and single-beat ``soft_last`` and ``enc_last``,     R6
                   rate code 3, error codewords of 129 to 300 beats whose later
                   beats carry other sidebands, each followed by a good codeword,
                   error beats under back-pressure, the error counters
``failing``        codewords that end at MAX_ITER between good ones, and CTRL         R1, R7,
                   written while each is in flight                                    S6
=================  =================================================================  ===========

Assertions in the RTL are checked in every run. They are listed below.

======================  ===================  ============================================================
Assertion               Unit                 Checks
======================  ===================  ============================================================
``a_read_write_bank``   ``dec_posterior``    no posterior read and write in the same bank in a beat
``a_one_read``          ``dec_posterior``    no two posterior banks read in one cycle
``a_read_write``        ``dec_v2c_buffer``   no message-buffer read and write in one beat
``a_v2c_beats``         ``dec_sequencer``    pair reads and pair writes on different beats
``a_pair_wait``         ``dec_sequencer``    two message pairs never wait for the same even beat
``a_phase2_overlap``    ``dec_sequencer``    a phase 2 stream starts only after the one before has ended
``a_write_back``        ``dec_sequencer``    edge 0 written back at most L + 8 beats after its read
``a_column_queue``      ``dec_sequencer``    the column queue of phase 2 never overflows
``a_write_source``      ``dec_sequencer``    load writes and phase 2 writes never meet
``a_one_access``        ``dec_check_state``  one access a beat on each check-state macro
``a_sign_wait``         ``dec_check_state``  a waiting sign word never meets a sign read or a new sign word
``a_state_done``        ``dec_check_state``  a layer's state words all written before the next are due
``a_fetch_done``        ``dec_check_state``  the prefetch of a layer ends before the next one opens
``a_no_overflow``       ``dec_output``       the output ring never overflows
(unnamed)               ``enc_multiply``     no generator write during a multiply
(unnamed, two)          ``enc_output``       the skid buffer never overflows, at most four beats reserved
======================  ===================  ============================================================

The ``workload`` run prints ``FIGURE iteration_cycles N``, the longest
iteration read from ITER_CYCLES, and ``FIGURE encode_cycles N``, the longest
encode time from the first data beat accepted to the last parity beat sent
with no back-pressure. The testbench holds them to the bound of the lane count
in use (380 or 680 cycles) and to 900 cycles.

15.2 Results
~~~~~~~~~~~~

The bench check of sign-off passes all eleven runs at 128 lanes, and also at
64 lanes, in about 25 s of simulation. The figures of the frozen RTL are
listed below with the run that made each.

====================================  =========================================  ======================
Figure                                Value                                      Run
====================================  =========================================  ======================
Longest iteration at M = 10           312 cycles at 128 lanes, 624 at 64 lanes   ``workload``
Encode cycles at M = 10               869 at either lane count                   ``workload``
Stall beats per rate and rule         section 6.5                                reference model
Girth of each rate                    6 at every rate                            construction script
Synthesized cells at 128 lanes        99,034, of which 19,702 registers          run 017
Placed cells at 128 lanes             108,078 (planned about 108,000)            run 019
Instances after routing               127,083, 4.1% of them SLVT                 run 038
Scan chains                           15 of 1,307 or 1,308 flops on clk, 85 on   run 017
                                      pclk
Global-route overflow                 11 tracks                                  run 035
Skew and insertion delay at SS        39.3 ps and 349.2 ps                       run 038
Skew at TT and FF                     32.5 ps and 31.9 ps                        run 038
====================================  =========================================  ======================

The placed cell count is the planned size of section 3, against the estimate
of about 50,000 in the requirements. The skew meets its target of 40 ps at
every corner (section 8.1) with the copied clock gates of run 026 and the
clock mends of run 032, and global routing ends with overflow. Run 028
rebuilt the layout of run 026's kept trial from a clean checkout, and the
release run 029 (commit ``fcea89d``) rebuilt it again, with the layer RC fit
of a layout from before the freeze. Run 035 rebuilt the layout of run 034's
trial B, with the layer RC fitted to the frozen block and the straps at the
rows' ends (section 12), from a clean checkout of commit ``3039074``, and its
sign-off figures are recorded in ``runs/signoff.csv``; the release run 036
(release 1.1, commit ``91e9f5a``) rebuilt it again and passed under the
release bars. Run 038 rebuilt that layout from a clean checkout of commit
``1f4433d``, made the ``first_beat`` ECO on it (section 15.4) and signed the
ECO off, and its figures are recorded beside run 035's; the release run 039
(release 1.2, commit ``6ed3010``) rebuilt it again and passed under the
release bars.

15.3 Sign-off
~~~~~~~~~~~~~

The level is ``ldpc_codec`` and its limits stand in
``signoff/ldpc_codec.limits.toml``. The modes are ``func`` and ``shift``, and
the clocks are ``clk`` and ``pclk`` in both. The sign-off goals hold the
iteration figure to 380 cycles, the bound at 128 lanes, and the encode figure
to 900 cycles, which 128 lanes meets with 312 and 869 cycles. The sign-off command checks the testbench on RTL and
netlists, equivalence, clock-domain crossings, setup and hold in every mode at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets,
electrical rules, the layout, the power grid, static IR drop, DRC and LVS.

The project's own scripts cover the targets that the command does not measure:
the scan shift simulation through every chain, the four-state reset
simulation, utilization, skew and insertion delay, the SLVT share, the M7
reservation, global-route overflow, the estimated-to-extracted slack correlation (within 5% of the
period on 95% of the 1,000 worst endpoints) and the per-stage margin table.
A row of ``signoff/pending`` whose key has no colon is the project's own, and
its reason opens with a figure and its unit (``220.6 ps``). An own check is
reported OPEN, and does not fail ``make signoff``, when a row covers each of
its failures and no measured figure is worse than its row's. The failures that
a row can cover are given in the table below.

========================  ==================  ===================================
Key                       Check               Failure covered
========================  ==================  ===================================
``own_floorplan_margin``  ``check-slack``     95th-percentile loss of the
                                              floorplan stage, in ps
``own_grt_overflow``      ``check-overflow``  global-route overflow, in tracks
========================  ==================  ===================================

The worst loss of the floorplan stage and both losses of every other stage
have no row. A row whose figure cannot be read fails the target, and so does a
row under which nothing fails. A row is kept only for a target that three
attempts, each in its run record, have missed, and the verdict does not check
that rule.

The four-state reset simulation also pulses each reset alone for four cycles,
with both pin edges 20 ps before a clock edge, and fails if a synchronized
reset changes anywhere but at the second edge of its own clock that samples
the new level of its pin.

The mutant check of sign-off catches 28 of its 30 mutants and all 20 control
mutants (run 017). The two that survive cannot be seen at the ports, so no
test was added for them. One changes the layer count that the encoder's
multiply derives for rate code 3, which is rejected before any multiply. The
other changes the value that the iteration beat counter holds once it has
saturated at 65,535 beats, which no pass reaches.

15.4 Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and layout scripts of the frozen design are not edited. A change
after the freeze is an ECO on the frozen routed layout, with its RTL and
testbench change as a patch in ``eco/`` that make applies to a copy, and it is
signed off with ``signoff/ldpc_codec_eco.toml``. That configuration has the
limits, modes, macros, crossings and power of the frozen one, the patched
copy as its design, the patched RTL's netlist for the equivalence check, and
a ``[frozen]`` table that holds the ports, pins, outline, clock tree and the
place of every frozen cell to the frozen layout, but for the cells that the
ECO removes. The steps are given in ECOs on the Frozen Layout, section 2
(in ``eco/``).

The ECO below is the one made. It is part of the block as delivered, and the
figures of section 15.2 marked with its run are those of its layout.

==============  =================================================  ===========
ECO             Change                                             Run
==============  =================================================  ===========
``first_beat``  the decoder's load count holds at 127 instead of   run 037
                wrapping, so that no beat after beat 127 of an
                error codeword is taken for its first beat
                (LDPC Codec Interface, section 4.4)
==============  =================================================  ===========

``make signoff`` signs off the ECO's layout. The own checks of that layout
(skew and insertion delay, utilization and SLVT share, the M7 reservation and
the scan shift) and the reset X check of the patched RTL judge the ECO. The
global-route overflow, the slack correlation and the stage margins judge the
flow's estimates before routing, which only the frozen layout has.
