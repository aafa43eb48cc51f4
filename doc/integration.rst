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
sixteen flash channels. Each copy is a flat hard block with 14 SRAM macros. Its
south edge faces the buffers of its channel pair, its north edge the host-side
data path, its east edge the APB interconnect and its west edge the clock,
reset and test signals. Ports and registers are specified in the LDPC Codec
Interface document, and the block in the LDPC Codec Block Specification.

---------
2. Clocks
---------

The block takes two clocks, listed below.

========  =========  ============================================  ============================
Clock     Frequency  Source                                        Shift mode
========  =========  ============================================  ============================
``clk``   1.0 GHz    controller core clock, one branch per copy    10 ns from the tester
``pclk``  100 MHz    APB interconnect clock, asynchronous to clk   10 ns from the tester
========  =========  ============================================  ============================

The block builds its own ``clk`` tree from the west edge, with targets of 40 ps
of skew and 350 ps of insertion delay at SS. The port budgets are given
relative to the mean clock arrival at the block's registers, so the top level
must balance the clock of the channel buffers and of the host-side registers
against the block's insertion delay. The Liberty view carries that delay, and
the clock-tree run gives its value. The block needs no relation between the
phases of ``clk`` and ``pclk``.

---------
3. Resets
---------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
can be driven at any time, because a two-stage synchronizer in its own domain
takes both its edges on the clock. The logic behind it therefore enters and
leaves reset two or three cycles of that clock after the pin moves. Each must
be held low for at least four cycles of its own clock with that clock
running. The two can be released in either order, and each copy can be
reset on its own.

The boot sequence is as follows:

1. Assert ``rst_n`` and ``presetn`` with both clocks running.
2. Release both resets.
3. Read ID until the access completes without PSLVERR, which shows that the
   core is out of reset.
4. Write CTRL and the LLR tables where the defaults do not serve.
5. Load the generator memory (section 5) and set GEN_VALID.
6. Start traffic.

A core reset alone aborts every codeword in flight and returns every register
to its default, so firmware repeats steps 3 to 5 after it. An APB reset alone
leaves the core running with its registers, and nothing needs to be restored.

---------------------
4. APB access latency
---------------------

Every access crosses from ``pclk`` to ``clk`` and back by a four-phase
handshake through two-stage synchronizers. The steps of one access are given
below, as they follow from the structure.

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
access waits a further two to three cycles while the handshake returns to zero.
No run records this figure, but the testbench fails any access that takes more
than 12 wait states. An LLR table write during a decoder load ends with PSLVERR
and must be repeated once the decoder is idle, and every access in the first 100
``clk`` cycles after a core reset can end with PSLVERR.

----------------------------
5. Generator loading at boot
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

This is 802 writes. At seven ``pclk`` cycles a write it takes about 56 us,
against no throughput target. To reload later, firmware clears GEN_VALID,
which holds back the first beat of the next codeword, waits until STATUS shows
the encoder idle and repeats steps 2 to 4. A codeword that had started when
GEN_VALID cleared completes with the old words first. Generator writes are
refused while GEN_VALID is set or a codeword is in the encoder, and the memory
cannot be read back over APB.

-----------------
6. M7 reservation
-----------------

One M7 track in three across the whole block is reserved for the top level's
routes over the block. The reserved tracks are every third track of the kit's
M7 grid (pitch 64 nm, vertical), starting with the third track from the
block's west edge, at x = 0.144 um + k x 0.192 um from the block origin. No block
shape, pin or strap lies on them. The LEF view obstructs M1 to M6 over the
whole block, M7 everywhere except on the reserved tracks, and M8 and M9 except
the supply pins.

The block must be placed so that its M7 grid coincides with the top level's, so
its origin falls on a multiple of the 64 nm pitch relative to the top level's
M7 track origin. Mirroring the block about its vertical axis moves the reserved
tracks with it, and the top level then reads their positions from the LEF
view.

---------------------------
7. Power pins and IR budget
---------------------------

The block has two supplies, VDD and VSS, with its mesh on M8 and M9 and its
supply pins on the M9 straps. The top level's grid connects to every strap.
The macros draw the powers below at the supply.

==================  =====  =========  ==========
Macro               Count  Each (mW)  Total (mW)
==================  =====  =========  ==========
fakeram7_64x256     11     2.0        22.0
fakeram7_256x256    2      4.0        8.0
fakeram_256x128     1      2.5        2.5
Total               14                32.5
==================  =====  =========  ==========

The logic power comes from the activity of the sustained workload run. Static
IR drop inside the block is at most 3% on each rail, measured from its supply
pins. The top level's drop to those pins adds to it, so the chip's budget must
hold the block's 3% plus the top level's own drop.

--------------------
8. Views handed over
--------------------

The build produces the views below from the signed-off database.

=========  =====================================================================
View       Contents
=========  =====================================================================
GDS        layout of the block with the macro layouts merged
LEF        abstract with pins, the obstructions of section 6 and supply pins
Liberty    timing model of the ports at the sign-off corners, with the clock
           insertion delay
Netlist    Verilog netlist of the final layout, with scan chains and clock gates
SPEF       parasitics extracted from the final route
SDC        constraints of the ``func`` and ``shift`` modes
=========  =====================================================================

The macro Liberty views are typical-only and derated by 10%, so every timing
figure that rests on them, those of the block's Liberty view included, is an
estimate.

--------------------------------------
9. Placement next to the flash channel
--------------------------------------

The soft input (399 pins) and the codeword output (132 pins) sit on the south
edge with a budget of 400 ps each way, and the block's port registers sit
within a few microns of those pins. The channel's buffers and their registers
must therefore be placed directly south of the block, so that the top-level
path from a buffer register to a south pin, or back, fits in 400 ps. The
``soft_*`` pins span the lane column in the west half of the south edge and
the ``cw_*`` pins the encoder column in the east half, so the read buffers
belong below the first and the write buffers below the second. The
host-side ports on the north edge have 500 ps, and the APB ports on the east
edge 5 ns.

The soft input has no buffer. A codeword of 74 beats takes at least 74 cycles
to load (148 at 64 lanes, where ``soft_ready`` is high in every other cycle at
most), and the read buffers must hold their beats until each is taken.
``soft_ready`` stays low from the last beat of a codeword until its last
decoded beat has been sent on the north edge.

The block is placed in its own orientation or mirrored about its vertical
axis, so that the south edge always faces the channel. No top-level cell may
be placed over the block, and the top level routes over it on reserved M7
tracks only (section 6). The scan ports on the west edge connect to the chip's
test controller, with chain 15 on ``pclk`` and the others on ``clk``.
