..
   ----------------------------------------------------------------------------
   integration.rst : chip integration notes for the LDPC codec
   ----------------------------------------------------------------------------

============================
LDPC Codec Integration Notes
============================

--------------------
1. Block in the chip
--------------------

The controller carries eight copies of ``ldpc_codec``, one for each pair of its
sixteen flash channels. Each copy is a flat hard block of 279.936 x 279.840 um
(run 035) with 14 SRAM macros inside. Its south edge faces the buffers of its
channel pair, its north edge the host-side data path, its east edge the APB
interconnect and its west edge the clock, reset and test signals. Ports and
registers are specified in the LDPC Codec Interface, and the block in the LDPC
Codec Block Specification. The block as delivered is the frozen layout of run
035 (commit ``3039074``) with the ``first_beat`` ECO of run 038 (LDPC Codec
Block Specification, section 15.4), which adds 29 cells and removes 17 and
keeps the outline, pins, supply grid, clock tree, scan chains and the place of
every other cell. The hand-off views are written from the ECO's layout. The
frozen layout's outline and macros are those of release 1.0 (runs 028 and
029); its supply straps at the rows' ends, placement, pins, scan chains,
clock tree and routing were built with the layer RC fitted to the frozen
block, the clock mends of run 032 and the grid of run 034. Release 1.2 (run
039, commit ``6ed3010``) is the layout with the ECO, rebuilt byte for byte,
and releases 1.0 and 1.1 (run 036) are of the frozen layout without it.

Every figure in these notes names the run that gave it. The timing, clock,
drop and power figures are run 038's, of the ECO's layout. Those of run 035
are of the frozen layout's pins, tracks, grid and scan chains, which the ECO
keeps, and run 035's routed DEF gives the pin and track positions.

-----------
2. Pin map
-----------

The block has 930 signal pins and the two supplies. Pins on the north and south
edges are on M5 (24 x 84 nm) and pins on the east and west edges on M4
(84 x 24 nm), so that no pin lies on a reserved M7 track. The floorplan gives
each interface a span of its edge, and the pin placer puts each pin within it
near the logic that it serves. Both spans are given below, as distances from
the block origin at the south-west corner.

=====  ===========================================  ====  =====  ==================  ==================
Edge   Ports                                        Pins  Layer  Allowed span (um)   Used in run 035
=====  ===========================================  ====  =====  ==================  ==================
South  ``soft_*`` (soft input)                      399   M5     x 36.160-127.795    x 75.180-127.788
South  ``cw_*`` (codeword output)                   132   M5     x 205.795-260.776   x 227.916-260.748
North  ``dec_*`` (decoded output)                   147   M5     x 36.160-127.795    x 46.764-98.316
North  ``enc_*`` (encoder input)                    133   M5     x 205.795-260.776   x 213.516-260.748
East   ``apb_*``, ``pclk``, ``presetn``             83    M4     y 153.912-279.840   y 153.996-161.868
West   ``clk``                                      1     M4     y 137.122-142.718   y 142.668
West   ``rst_n``, ``scan_en``, ``test_mode``,       35    M4     y 251.856-279.840   y 251.916-278.988
       ``scan_in``, ``scan_out``
=====  ===========================================  ====  =====  ==================  ==================

The spans of the south and north pins are those of the lane column (L) and
the encoder column (E) of the floorplan (LDPC Codec Block Specification,
section 11.2). The LEF view gives the position of every pin, and the table
follows the placement of run 035, whose pins lie as in run 033, which moved
883 of the 932 pins of run 028 within their spans. A new layout can move pins within their allowed spans.

------------------
3. Port budgets
------------------

Every port is registered inside the block, and no combinational path joins two
ports. A budget is an external delay relative to the mean clock arrival at the
block's registers, so the block's insertion delay does not consume it. The
minimum external delay is 0 on every port, so an input must not change
before that mean arrival. Every input is timed as driven by a
BUFx2_ASAP7_75t_R. The budgets of the ``func`` mode are given below.

===========================================  =====  ==========  ==========  ==================
Ports                                        Clock  Budget      Out load    Internal time (ps)
===========================================  =====  ==========  ==========  ==================
``soft_*``, ``cw_*``                         clk    400 ps      5 fF        570
``dec_*``, ``enc_*``                         clk    500 ps      10 fF       470
``apb_*``                                    pclk   5 ns        10 fF       4,970
``scan_in``, ``scan_out`` 0 to 14            clk    500 ps      10 fF       470
``scan_in[15]``, ``scan_out[15]``            pclk   500 ps      10 fF       9,470
``rst_n``, ``presetn``                       none   1 ns        none        none
===========================================  =====  ==========  ==========  ==================

The internal time is the period less the budget and the 30 ps of setup
uncertainty (LDPC Codec Block Specification, section 14.4). A reset pin is
bounded only from the pin to the first stage of its synchronizer, and it has
no hold check.
``scan_en`` and ``test_mode`` are held constant in each mode (section 10). In
the ``shift`` mode every port has 3 ns against the 10 ns tester clocks.

-----------
4. Clocks
-----------

The block takes two asynchronous clocks, listed below.

========  =============  ===========  ============================================
Clock     ``func``       ``shift``    Domain
========  =============  ===========  ============================================
``clk``   1.0 GHz        10 ns        decoder, encoder, register file, SRAMs
``pclk``  100 MHz        10 ns        APB slave and its half of the crossing
========  =============  ===========  ============================================

The block builds one tree for each clock from a fixed set of SLVT clock
buffers and inverters. The ``clk`` tree starts at the pin in the middle of the
west edge and reaches the SRAM clock pins on the same tree as the registers.
Clock gates whose registers lie far apart are copied for each region of them
before the tree is built, so the netlist holds 55 copies of 22 of the RTL's
clock gates, each on the same clock, enable and test inputs as its original.
On the routed layout one leaf far off its registers' centre is split (run
035).
Its targets at SS are 40 ps of skew and 350 ps of insertion delay. The
figures are given below, the first two from the project's check on OpenRCX
extraction and the others from sign-off, all of run 038.

=====================================  ==============  =========  ===========
Figure                                 Measured        Target     Result
=====================================  ==============  =========  ===========
``clk`` skew at SS                     39.3 ps         40 ps      met
``clk`` insertion delay at SS          349.2 ps        350 ps     met
sign-off's port skew of ``clk``, SS    11.6 ps         50 ps      met
clock slew at TT                       39.0 ps         60 ps      met
setup slack, ``func``, SS              +62.8 ps        0          met
hold slack, ``func``, FF               +8.1 ps         0          met
setup slack, ``shift``, SS             +269.2 ps       0          met
=====================================  ==============  =========  ===========

The top level balances its clock to the block against the
block's insertion delay, which the Liberty views carry. The block needs no
phase relation between ``clk`` and ``pclk``, and the top level treats every
path between them as asynchronous. Within the block, paths between the two
clocks are bounded to 1 ns.

4.1 Lowest ``pclk`` frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the core refuses APB requests for a closed window and then
opens once it sees no request. The APB side must see the closed level within
that window, and any request that it raised before seeing it must reach the
core before the window ends, or the core can carry out a request that then
ends with PSLVERR. This sets a lower bound on the frequency of ``pclk``.

The closed level falls at the edge where the core enters reset. The core's
counter raises it 63 cycles after the edge at which the core leaves reset,
that is at the 64th edge counting that one. A reset held low for N ``clk``
cycles can be taken at only N - 1 edges when a pin edge falls in the setup and
hold window, so the level stays low for at least N + 62 cycles. The APB side
sees the low within three ``pclk`` periods (one to capture it, one for a
metastable capture and one through the second stage), and the last request it
raised before then reaches the core within three ``clk`` cycles. The
condition is therefore::

    3 T_pclk + 3 T_clk <= (N + 62) T_clk

With the shortest reset of four cycles and T_clk = 1 ns, T_pclk must be at
most 21 ns, so ``pclk`` must run at 47.6 MHz or more. A longer reset widens
the window by its extra cycles, and a reset of 16 cycles allows 40 MHz. The
bound follows from the RTL, as the LDPC Codec Block Specification (section
8.3) derives it. No run checks it, because the testbench runs ``pclk`` at
100 MHz only.

-----------
5. Resets
-----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
pin is sampled by a two-stage synchronizer on its own clock, and both its
assertion and its release pass through the two stages. The edges at which the
logic enters and leaves reset are given in the LDPC Codec Interface, sections
9.1 and 9.2. Each reset must be held low for at least four cycles of its own
clock with that clock running. The two can be released in either order, and
each copy of the block can be reset on its own. What each reset does alone is
given below.

==================  ==================================================================
Reset               Effect
==================  ==================================================================
``rst_n`` alone     Every codeword in flight is aborted, ``soft_ready``, ``enc_ready``,
                    ``dec_valid`` and ``cw_valid`` fall, every register returns to its
                    default and GEN_VALID clears. The generator memory keeps its words.
                    APB accesses end with PSLVERR until the core is seen out of reset.
``presetn`` alone   The APB access in progress is abandoned. The core keeps running
                    with its registers, and a write that the core had taken takes
                    effect exactly once. No stream notices the reset.
==================  ==================================================================

The boot sequence is as follows:

1. Assert ``rst_n`` and ``presetn`` with both clocks running.
2. Release both resets.
3. Read ID until the access completes without PSLVERR, which shows that the
   core is out of reset.
4. Write CTRL and the LLR tables where the defaults do not serve.
5. Load the generator memory (section 7) and set GEN_VALID.
6. Start traffic.

After a core reset alone firmware repeats steps 3 to 5. A generator write cut
by the reset may be lost, so the memory is loaded again before GEN_VALID is
set. An access that starts soon after ``rst_n`` rises can end with PSLVERR,
within the window given in the LDPC Codec Interface, section 6. An APB reset
alone needs nothing restored.

---------------------
6. APB access latency
---------------------

Every access crosses from ``pclk`` to ``clk`` and back by a four-phase
handshake through two-stage synchronizers. The steps of one access are given
below, as they follow from the RTL.

==================================================  ======================
Step                                                Time
==================================================  ======================
setup cycle, then the request raised                2 ``pclk`` cycles
request through the ``clk`` synchronizer            2 to 3 ``clk`` cycles
access in the core and acknowledge                  2 ``clk`` cycles
acknowledge through the ``pclk`` synchronizer       2 to 3 ``pclk`` cycles
``apb_pready`` registered                           1 ``pclk`` cycle
==================================================  ======================

An access therefore takes about five to six ``pclk`` cycles, and a following
access waits a further two to three cycles while the handshake returns to
zero. No run records this figure, but the testbench fails any access that
takes more than 12 wait states. An LLR table write during a decoder load ends
with PSLVERR and must be repeated once the decoder is idle.

----------------------------
7. Generator loading at boot
----------------------------

The generator image is produced by the construction script together with the
RTL's code tables, so firmware must take the image built from the same seed as
the RTL. It holds 200 used words. Loading takes these steps:

1. Make sure GEN_VALID is clear. It is clear after a core reset.
2. Write 0 to GEN_ADDR.
3. For each word in address order, write GEN_DATA0, GEN_DATA1, GEN_DATA2 and
   then GEN_DATA3. The write to GEN_DATA3 stores the word and advances
   GEN_ADDR.
4. Write 1 to GEN_CTRL.

This is 802 writes. At seven ``pclk`` cycles a write it takes about 56 us at
100 MHz, against no throughput target. To reload later, firmware clears
GEN_VALID, which holds back the first beat of the next codeword, waits until
STATUS shows the encoder idle and repeats steps 2 to 4. A codeword that had
started when GEN_VALID cleared completes with the old words first. Generator
writes are refused while GEN_VALID is set or a codeword is in the encoder, and
the memory cannot be read back over APB.

--------------------------
8. Supplies and IR drop
--------------------------

The block has two supplies, VDD and VSS, with its mesh on M8 and M9. The
supply pins are the block's M9 straps, 1.6 um wide and running the height of
the core. The mesh of run 035, the same as that of run 028, is given below,
with positions from the block origin.

=====  ==========  ==========  =======  ====================  ====================
Layer  Direction   Width (um)  Straps   VDD at (um)           VSS at (um)
=====  ==========  ==========  =======  ====================  ====================
M9     vertical    1.6         14 + 14  x = 17.16 + 20 k      x = 7.16 + 20 k
M8     horizontal  1.6         14 + 14  y = 17.16 + 20 k      y = 7.16 + 20 k
=====  ==========  ==========  =======  ====================  ====================

Here k runs from 0 to 13. Below the mesh the grid has pairs of 0.12 um M5
straps every 10.75 um, seven more M5 straps where rows end at a macro (run
035; LDPC Codec Block Specification, section 12), the M1 and M2 cell rails and a grid over each SRAM that reaches its M4
supply pins. The top level's grid connects to every M9 strap, and the top level
runs no M8 or M9 of its own over the block elsewhere.

Static IR drop inside the block is limited to 3% of the supply on each rail,
measured by sign-off from the block's supply pins at the workload's power.
The drop of run 038 is given below.

=====  ======  =======  =========
Rail   Limit   Run 038  Left
=====  ======  =======  =========
VDD    3%      2.44%    0.56%
VSS    3%      2.79%    0.21%
=====  ======  =======  =========

The worst points of both rails lie on the rows just east of column A (VSS at
x = 37.7 um, VDD at x = 43.4 um).

The top level's drop to the block's supply pins adds to these figures. The 3%
is therefore the block's share of the chip's budget, and the chip must hold
the block's drop plus the top level's own. Sign-off gave 122.4 mW at TT on the
sustained workload run (run 038). Its limits take the SRAMs at the powers
listed below.

==================  =====  =========  ==========
Macro               Count  Each (mW)  Total (mW)
==================  =====  =========  ==========
fakeram7_64x256     11     2.0        22.0
fakeram7_256x256    2      4.0        8.0
fakeram_256x128     1      2.5        2.5
Total               14                32.5
==================  =====  =========  ==========

------------------------------
9. M7 tracks for the top level
------------------------------

M7 is vertical, with a pitch of 64 nm, wires of 32 nm and a spacing of 32 nm.
One track in three across the whole block is left to the top level's routes
over the block. The block's own M7 grid is the kit's, starting at x = 16 nm,
with every third track taken out. The routed DEF of run 035 therefore holds
the M7 grid below.

::

    TRACKS X 16 DO 1458 STEP 192 LAYER M7 ;
    TRACKS X 80 DO 1458 STEP 192 LAYER M7 ;

The first reserved track lies at x = 0.144 um from the block origin and the
period is 0.192 um, so the reserved tracks are at x = 0.144 um + k x 0.192 um
for k = 0 to 1457. The last is at 279.888 um. No block pin or supply strap
lies within the spacing of a reserved track.

The LEF view obstructs M7 everywhere except a band of 96 nm centred on each
reserved track. The band holds a wire of minimum width and its spacing on
each side, so each obstruction runs from 48 nm to 144 nm east of a reserved
track, over the two tracks that the block keeps. M1 to M6 are obstructed over
the whole block, and M8 and M9 everywhere but the supply pins.

The project's reservation check finds no shape of the block on a reserved
track or within its spacing in the final layout. The nearest block shapes are
the min-area patches of the router on the kept tracks beside a reserved one,
which stand exactly at the spacing.

The block must be placed with its M7 grid on the top level's. Its tracks lie
at 16 nm plus a multiple of 64 nm from its origin, and at 48 nm plus a
multiple of 64 nm when the block is mirrored about its vertical axis. With the
top level's M7 grid at the kit's offset, the origin of the block therefore
lies on a multiple of 64 nm, or 32 nm beyond one when mirrored. The LEF view
of the mirrored block then shows the reserved tracks in their new places.

-------------------------
10. Scan and test mode
-------------------------

The block has two modes, listed below.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ==============================================
``func``   0            0              ``clk`` at 1.0 GHz, ``pclk`` at 100 MHz
``shift``  1            1              ``clk`` and ``pclk`` at 10 ns from the tester
=========  ===========  =============  ==============================================

In ``shift`` the clock gates are held open by their test enable, which is
``scan_en``, and ``test_mode`` takes each reset straight from its pin past the
synchronizer, so the tester controls every flip-flop. The block holds 16
chains, each from ``scan_in[i]`` to ``scan_out[i]`` and all shifted by
``scan_en``. The chains of run 035 are listed below.

========  ========  =================  ================================
Chains    Clock     Flops each         Order
========  ========  =================  ================================
0 to 14   ``clk``   1,307 or 1,308     strips from west to east, each
                                       from north to south
15        ``pclk``  85                 north to south
========  ========  =================  ================================

Every flip-flop except the two stages of each reset synchronizer is in a
chain, 19,698 in all. No chain ends on the first stage of a synchronizer. The
chains are stitched by location after the first global placement, so their
order changes with every layout. The library's scan flip-flop has only an
inverted output, so each flop passes QN to the next, the data inverts at every
flop, and ``scan_out`` carries the inverse of the last flop. The scan shift
simulation of the routed netlist passed on all 16 chains (run 035).

---------------------------
11. Macros and their views
---------------------------

The 14 SRAMs are the kit's single-port fakeram macros, listed below. They sit
inside the block and reach the top level only through the block's views.

==================  ===============  =====  ==============================
Macro               Size (um)        Count  Store
==================  ===============  =====  ==============================
fakeram7_64x256     33.25 x 46.80    11     posterior and message buffer
fakeram7_256x256    33.25 x 84.00    2      check state
fakeram_256x128     16.72 x 84.00    1      generator
==================  ===============  =====  ==============================

The macros' Liberty views are typical only. The block's constraints derate
them by 10% at every corner, against 5% for the cells, so every timing figure
that rests on an SRAM arc, those of the block's own Liberty views included, is
an estimate. The kit has no layout of the fakeram macros, so they stay empty
cells in the GDS, and sign-off's LVS takes them as black boxes by their LEF
pins.

------------------
12. Hand-off views
------------------

``make views`` builds the views below from the final routed database of the
flow into ``build/views/``, and ``make views-check`` reads each one back
(runs 024, 028, 029 and 035). None of them is committed.

=========  ========================================================================
View       Contents
=========  ========================================================================
GDS        layout of the block, merged with the kit's cells, the SRAMs as empty
           cells
LEF        abstract with its 930 pins, M1 to M6 obstructed, M7 obstructed but for
           the reserved tracks and their spacing (section 9), M8 and M9 supply pins
Liberty    SS, TT and FF, each written in a session of its own from the extracted
           layout and an SDC without its input driver, with both clocks. The SRAM
           timing inside rests on their typical-only views.
Netlist    Verilog netlist of the final layout without fillers, decaps and taps,
           with scan chains and clock gates and no supply connections
SPEF       parasitics of the final route for each corner, from sign-off's
           extraction where it exists and from OpenRCX with the kit's rules
           otherwise
SDC        constraints of the ``func`` and ``shift`` modes as written from a
           session at SS
=========  ========================================================================

The read-back of run 038 found every pin of the LEF at the layout's pin and no
block shape within a reserved M7 band, read all three Liberty models (930
pins, 597 setup and 595 hold arcs each), found the GDS's outline equal to the
LEF's, and timed the netlist with its SPEF and SDC to sign-off's setup at SS
and hold at SS and FF within 0.01 ps. Setup at FF read 259.62 ps against
sign-off's 256.74 ps, 2.88 ps apart where the check allows 5. On run 035's
views the same read was 6.06 ps apart, on the input ``dec_ready`` into the
decoder's output port registers, whose budget the SDC view carries as
evaluated against the tree at SS; that difference was not traced, and the
check passed on run 038's views. Each Liberty model is written in a session
of its own corner. Without the SDC's input driver, the models' worst hold in
run 038 was +25.40 ps at SS, +14.77 ps at TT and +4.64 ps at FF; the top
level's drivers and wires add to these. OpenSTA reports 721 drivers without
parasitics in run 038; the 741 of run 029 were the inverted carry outputs of
full adders, which drive no pin and so have no wire, and those of runs 035
and 038 were not sorted.

---------------------------------------
13. Placement next to the flash channel
---------------------------------------

The soft input (399 pins) and the codeword output (132 pins) sit on the south
edge with a budget of 400 ps each way, and the block's port registers sit
within a few microns of those pins. The channel's buffers and their registers
must therefore be placed directly south of the block, so that the top-level
path from a buffer register to a south pin, or back, fits in 400 ps. The read
buffers belong below the ``soft_*`` pins in the west half of the south edge,
and the write buffers below the ``cw_*`` pins in the east half (section 2).
The host-side ports on the north edge have 500 ps, and the APB ports on the
east edge 5 ns.

The soft input has no buffer. A codeword of 74 beats takes at least 74 cycles
to load (148 at 64 lanes, where ``soft_ready`` is high in every other cycle at
most), and the read buffers must hold their beats until each is taken.
``soft_ready`` stays low from the last beat of a codeword until its last
decoded beat has been sent on the north edge.

The block is placed in its own orientation or mirrored about its vertical
axis, so that the south edge always faces the channel. No top-level cell may
be placed over the block, and the top level routes over it on the reserved M7
tracks only (section 9). The scan and test ports on the west edge connect to
the chip's test controller.
