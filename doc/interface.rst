..
   ----------------------------------------------------------------------------
   interface.rst : LDPC codec ports, registers and protocols
   ----------------------------------------------------------------------------

====================
LDPC Codec Interface
====================

-----------
1. Overview
-----------

The block ``ldpc_codec`` has four streaming interfaces and one APB port. The
decoder takes soft input from the flash side (south edge) and returns decoded
data to the host side (north edge). The encoder takes data from the host side
and returns the codeword to the flash side. The APB port (east edge) reaches
the register file, the LLR tables and the generator memory. Every stream runs
on ``clk`` at 1.0 GHz and the APB port on ``pclk`` at 100 MHz, asynchronous to
``clk``. The top-level parameter ``LANES`` is 128 in this block, and 64 is
also legal. It changes no port or register, only timing. At 64 lanes
``soft_ready`` is high in every other cycle at most, and decoding takes about
twice as many cycles.

The codes, the decoder arithmetic and the schedule are specified in the LDPC
Codec Block Specification, which this document cites by section.

--------
2. Ports
--------

Every input and output is registered inside the block, and no combinational
path joins two ports. Budgets are external delays relative to the mean clock
arrival at the block's registers. The ports of each interface are listed
below.

2.1 Clock, reset and test (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and test ports are listed below.

=============  ===  =====  =========  ==========  ===============================================
Port           Dir  Width  Clock      Budget      Meaning
=============  ===  =====  =========  ==========  ===============================================
``clk``        in   1                             core clock, 1.0 GHz (10 ns in shift)
``rst_n``      in   1      async      1 ns        core reset, active low
``scan_en``    in   1      clk, pclk  3 ns shift  scan enable, 0 in func
``test_mode``  in   1      clk, pclk  3 ns shift  test mode, 0 in func
``scan_in``    in   16     clk, pclk  3 ns shift  scan chain inputs, chains 0 to 14 on ``clk``,
                                                  chain 15 on ``pclk``
``scan_out``   out  16     clk, pclk  3 ns shift  scan chain outputs, tied to 0 before scan
                                                  insertion
=============  ===  =====  =========  ==========  ===============================================

2.2 Soft input (south)
~~~~~~~~~~~~~~~~~~~~~~

The soft-input ports are listed below.

==============  ===  =====  =====  ======  ===========================================================
Port            Dir  Width  Clock  Budget  Meaning
==============  ===  =====  =====  ======  ===========================================================
``soft_valid``  in   1      clk    400 ps  a beat is offered
``soft_ready``  out  1      clk    400 ps  the block can take a beat
``soft_data``   in   384    clk    400 ps  on beat j, the 3-bit read-level index of code bit 128j + b
                                           at bits [3b + 2 : 3b]
``soft_rate``   in   2      clk    400 ps  rate code, taken with the first beat
``soft_table``  in   2      clk    400 ps  LLR table, taken with the first beat
``soft_tag``    in   8      clk    400 ps  tag returned in the status, taken with the first beat
``soft_last``   in   1      clk    400 ps  last beat of the codeword
==============  ===  =====  =====  ======  ===========================================================

2.3 Decoded output (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoded-output ports are listed below.

==============  ===  =====  =====  ======  ===========================================================
Port            Dir  Width  Clock  Budget  Meaning
==============  ===  =====  =====  ======  ===========================================================
``dec_valid``   out  1      clk    500 ps  a beat is offered
``dec_ready``   in   1      clk    500 ps  the receiver can take a beat
``dec_data``    out  128    clk    500 ps  on beat j, hard decision of data bit 128j + b at bit b
``dec_last``    out  1      clk    500 ps  beat 63, or the single error beat, valid with
                                           ``dec_valid``
``dec_status``  out  16     clk    500 ps  status of the codeword (section 4.3), valid with
                                           ``dec_valid``, checked with ``dec_last``
==============  ===  =====  =====  ======  ===========================================================

2.4 Encoder input (north)
~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder-input ports are listed below.

=============  ===  =====  =====  ======  ===========================================================
Port           Dir  Width  Clock  Budget  Meaning
=============  ===  =====  =====  ======  ===========================================================
``enc_valid``  in   1      clk    500 ps  a beat is offered
``enc_ready``  out  1      clk    500 ps  the block can take a beat
``enc_data``   in   128    clk    500 ps  on beat j, data bit 128j + b at bit b
``enc_rate``   in   2      clk    500 ps  rate code, taken with the first beat
``enc_last``   in   1      clk    500 ps  last beat of the codeword, beat 63
=============  ===  =====  =====  ======  ===========================================================

2.5 Codeword output (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The codeword-output ports are listed below.

============  ===  =====  =====  ======  ===========================================================
Port          Dir  Width  Clock  Budget  Meaning
============  ===  =====  =====  ======  ===========================================================
``cw_valid``  out  1      clk    400 ps  a beat is offered
``cw_ready``  in   1      clk    400 ps  the receiver can take a beat
``cw_data``   out  128    clk    400 ps  beat j < 64 is data beat j, beat 64 + i is parity block i
``cw_last``   out  1      clk    400 ps  last beat of the codeword
``cw_error``  out  1      clk    400 ps  the codeword was ended by an error, valid with ``cw_last``
============  ===  =====  =====  ======  ===========================================================

2.6 APB (east)
~~~~~~~~~~~~~~

The APB ports are listed below.

=================  ===  =====  =====  ======  ===================================================
Port               Dir  Width  Clock  Budget  Meaning
=================  ===  =====  =====  ======  ===================================================
``pclk``           in   1                     APB clock, 100 MHz (10 ns in shift)
``presetn``        in   1      async  1 ns    APB reset, active low
``apb_paddr``      in   12     pclk   5 ns    byte address
``apb_psel``       in   1      pclk   5 ns    select
``apb_penable``    in   1      pclk   5 ns    access phase
``apb_pwrite``     in   1      pclk   5 ns    write when 1
``apb_pwdata``     in   32     pclk   5 ns    write data
``apb_prdata``     out  32     pclk   5 ns    read data, valid with ``apb_pready``
``apb_pready``     out  1      pclk   5 ns    end of the access
``apb_pslverr``    out  1      pclk   5 ns    access refused, valid with ``apb_pready``
=================  ===  =====  =====  ======  ===================================================

The resets are asynchronous, and only their arrival at the synchronizers is
bounded, to one ``clk`` period. In shift mode every port has a budget of 3 ns
against the 10 ns clocks. Inputs
are taken as driven by a BUFx2_ASAP7_75t_R cell, and outputs drive 5 fF on the
flash side (``soft_*``, ``cw_*``) and 10 fF elsewhere.

------------------
3. Stream protocol
------------------

The four streams follow one valid/ready protocol on ``clk``:

* A beat is transferred at a rising edge of ``clk`` at which valid and ready
  are both high.
* Once a sender raises valid, it holds valid, data and sidebands unchanged until
  the beat is transferred. The block's outputs follow this rule, and the
  environment must follow it on the inputs.
* A ready can be high or low in any cycle, whether or not valid is high, and
  the receiver must not wait for valid before raising ready. Every ready of
  the block is a register.
* While valid is low the data and sideband outputs carry no meaning and can
  change in any cycle.
* No port takes a transfer while the logic behind it is in reset, so every
  ready of the block is low then.

Codewords leave each datapath in the order in which they arrived. The decoder
and the encoder are independent, and traffic on one never delays the other.

-------------------------
4. Soft input and decoder
-------------------------

4.1 Framing
~~~~~~~~~~~

A codeword of rate code r arrives as N beats, where N is 70, 72 or 74 for rate
codes 0, 1 and 2. Beat j carries block-column j in natural bit order, data
block-columns first. ``soft_rate``, ``soft_table`` and ``soft_tag`` are taken
with the first beat, and their values on later beats are ignored.
``soft_last`` marks beat N - 1.

The decoded codeword leaves as 64 beats, beat j holding the hard decisions of
data block-column j in natural bit order, with ``dec_last`` on beat 63.
``dec_status`` is the same on every beat of a codeword and is checked on the
beat with ``dec_last``. The decoded data and status of every codeword are those
of the reference model for the same soft data, table contents, NORM and
MAX_ITER.

4.2 Configuration of a codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A codeword uses the LLR table selected by ``soft_table`` with the contents in
force, and the NORM and MAX_ITER values in force, in the cycle its first beat is
accepted. Later register writes never change a codeword in flight. In the
core, an LLR table entry written in the cycle in which a first beat is
accepted is used by that codeword, and a CTRL value written in that cycle is
not. Section 8 gives the outcome at the APB port when a write and a first beat
come close together.

4.3 Status
~~~~~~~~~~

The status word has the fields below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
[15]     success     1 when decoding ended on a clean verify pass
[14:10]  iterations  iterations run, 1 to 31, or 0 on an error beat
[9:8]    rate        rate code taken with the first beat
[7:0]    tag         tag taken with the first beat
=======  ==========  ==========================================================

The three outcomes of a codeword are told apart as listed below.

=============================  =======  ==========  ======================================
Outcome                        success  iterations  Data
=============================  =======  ==========  ======================================
decoded                        1        1 to 31     64 beats of hard decisions
failed at MAX_ITER             0        MAX_ITER    64 beats of hard decisions as they stand
framing or rate error          0        0           one beat of zeros
=============================  =======  ==========  ======================================

4.4 Framing and rate errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A codeword is in error in three cases:

* ``soft_rate`` is 3 on its first beat.
* ``soft_last`` is set on a beat before beat N - 1.
* Beat N - 1 arrives without ``soft_last``. Beats are then taken and discarded
  until the one with ``soft_last``.

In each case every beat up to and including the one with ``soft_last`` is
accepted and discarded, and then one beat is sent with ``dec_last`` 1,
``dec_data`` 0 and ``dec_status`` {0, 0, rate, tag}. The rate field holds the
code taken on the first beat, 3 included. DEC_ERRORS counts the error, and
DEC_COUNT does not count it. The next beat is the first beat of a new
codeword.

4.5 Back-pressure
~~~~~~~~~~~~~~~~~

One codeword is decoded at a time, and the soft input has no buffer.
``soft_ready`` is a register. It is high while the decoder is idle or loading,
until the beat with ``soft_last`` has been taken, and then low while the
codeword is decoded and sent. The next codeword is accepted only after the last
output beat of the one before, error beats included, has been sent.
``soft_ready`` is high again within 3 cycles (7 at 64 lanes) after the last
output beat is sent, or after the edge at which the core leaves reset. At 64
lanes ``soft_ready`` is high in every other cycle at most, so a load takes two
cycles a beat. ``dec_ready`` low holds the output. No beat is lost or repeated
under back-pressure on either side.

---------------------------
5. Encoder input and output
---------------------------

5.1 Framing
~~~~~~~~~~~

A codeword arrives as 64 data beats with ``enc_last`` on beat 63. ``enc_rate``
is taken with the first beat, and its value on later beats is ignored. Each
data beat of a codeword with a legal rate is forwarded on ``cw_*`` with
``cw_last`` 0. The M parity beats follow, parity block i on beat 64 + i, with
``cw_last`` 1 and ``cw_error`` 0 on the last. The codeword leaves in the same
layout as the soft input takes it, one block-column a beat.

With no back-pressure, the time from the first data beat accepted to the last
parity beat sent is at most 900 cycles at rate code 2. The workload run of the
testbench measures 869 cycles.

5.2 Ready
~~~~~~~~~

``enc_ready`` is low in the following cases:

* GEN_VALID is clear and the next beat is the first of a codeword. Once the
  first beat of a codeword has been accepted, its later beats are taken
  whatever GEN_VALID is.
* The beat with ``enc_last`` has been accepted and the codeword's last
  ``cw_*`` beat has not yet been sent. ``enc_ready`` is low from the cycle
  after the beat with ``enc_last``.
* The codeword output, which holds four beats (the port register and a skid
  buffer of three entries), would be full with the beats that can still arrive.

``enc_ready`` is a register, computed from the encoder's own registers and from
``enc_last`` of a beat being accepted. While GEN_VALID is set, ``enc_ready`` is
high again within 2 cycles after the codeword's last ``cw_*`` beat is sent.

5.3 Framing and rate errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An encoder codeword is in error in the cases below.

===================================  ===============================  =================================
Case                                 Forwarded on ``cw_*``            Discarded
===================================  ===============================  =================================
``enc_rate`` 3 on the first beat     none                             every beat up to ``enc_last``
``enc_last`` on beat k < 63          beats 0 to k                     none
beat 63 without ``enc_last``         beats 0 to 63                    later beats up to ``enc_last``
===================================  ===============================  =================================

After the beat with ``enc_last`` one beat is sent with ``cw_data`` 0,
``cw_last`` 1 and ``cw_error`` 1, and no parity follows. ENC_ERRORS counts the
error. The next beat is the first beat of a new codeword.

-----------
6. APB port
-----------

The port is an APB3 slave with 32-bit words and a 12-bit byte address. An
access has a setup cycle (``apb_psel`` high, ``apb_penable`` low) and an access
phase that lasts until ``apb_pready`` is high. Every access has wait states
while its request and acknowledge cross between ``pclk`` and ``clk``, and the
number is not fixed, so the master must wait for ``apb_pready``. It is about
four and never more than 12, whatever the streams and the core reset do, and
only an APB reset ends an access sooner. A write has taken effect in the core
when ``apb_pready`` rises. ``apb_prdata`` is 0 when ``apb_pslverr`` is 1.

An access ends with ``apb_pslverr`` 1, and changes nothing, in these cases:

* an unmapped address, or ``apb_paddr[1:0]`` not 0
* a write to ID or STATUS
* a CTRL write with NORM outside 4 to 8 or with MAX_ITER 0
* a write to GEN_ADDR or GEN_DATA0 to GEN_DATA3 while GEN_VALID is set or a
  codeword is in the encoder
* a write to an LLR table while a codeword is being loaded, from its first
  beat accepted at the soft input to its beat with ``soft_last``, error
  codewords included
* any access while the core is in reset, as seen through the synchronized
  core-ready level, and an access pending when that level falls

The core-ready level falls with the synchronized core reset and is seen at the
APB side within three ``pclk`` cycles. After the reset it stays low for 64
``clk`` cycles and then rises once no request is pending, so even a core reset
of the minimum width reaches every pending access. An access whose setup cycle
falls within 70 ``clk`` cycles plus three ``pclk`` periods after ``rst_n`` rises
(100 ``clk`` cycles at 100 MHz) can therefore end with ``apb_pslverr``. A later
one completes normally.

Firmware writes the LLR tables while no codeword is offered at the soft input,
for example while STATUS shows the decoder idle, or repeats a refused write. A
codeword that pauses in mid-load never holds an access open.

------------
7. Registers
------------

7.1 Register map
~~~~~~~~~~~~~~~~

The access types of the registers are RO (read-only), RW (read and write), WO
(write-only, read as 0) and RC (read-only, and any write clears the whole
register whatever its data). The registers are listed below, and every address
not listed is unmapped.

==================  ===========  ======  =================================================  ===========
Offset              Name         Access  Fields                                             Reset
==================  ===========  ======  =================================================  ===========
0x000               ID           RO      [31:0] 0x4C44_5043                                 0x4C44_5043
0x004               CTRL         RW      [3:0] NORM (4 to 8), [12:8] MAX_ITER (1 to 31)     0x0000_0A06
0x008               GEN_CTRL     RW      [0] GEN_VALID                                      0
0x00C               GEN_ADDR     RW      [7:0] generator word address                       0
0x010               GEN_DATA0    WO      [31:0] bits [31:0] of the word                     0
0x014               GEN_DATA1    WO      [31:0] bits [63:32] of the word                    0
0x018               GEN_DATA2    WO      [31:0] bits [95:64] of the word                    0
0x01C               GEN_DATA3    WO      [31:0] bits [127:96], writes the word              0
0x020               STATUS       RO      [0] decoder busy, [1] encoder busy, [2] GEN_VALID  0
0x024               DEC_ERRORS   RC      [15:0] decoder framing and rate errors             0
0x028               ENC_ERRORS   RC      [15:0] encoder framing and rate errors             0
0x02C               DEC_COUNT    RC      [15:0] codewords decoded, [31:16] of them failed   0
0x030               ITER_CYCLES  RC      [15:0] longest iteration, [31:16] last iteration   0
0x100 + 0x20t + 4x  LLR_t_x      RW      [5:0] LLR of index x in table t                    14 - 4x
==================  ===========  ======  =================================================  ===========

Bits outside the listed fields read as 0 and are ignored on writes. The reset
values are those after a core reset. An APB reset alone changes no register.

7.2 Fields
~~~~~~~~~~

CTRL. NORM is the normalization numerator of section 5 of the specification,
and MAX_ITER the largest number of iterations. A write with an illegal value in
either field is refused whole. A write takes effect for codewords whose first
beat is accepted after it (section 8).

GEN_CTRL. GEN_VALID tells the encoder that the generator memory is loaded. It
can be written at any time.

GEN_ADDR and GEN_DATA0 to GEN_DATA3. GEN_DATA0 to GEN_DATA2 hold their values
until written again. A write to GEN_DATA3 writes the word {GEN_DATA3, GEN_DATA2,
GEN_DATA1, GEN_DATA0} at GEN_ADDR and then increments GEN_ADDR, which wraps from
255 to 0. The generator memory itself cannot be read over APB.

STATUS. Decoder busy is 1 while a codeword is being loaded, decoded or sent,
error codewords included. Encoder busy is 1 from the first beat of a codeword
accepted until its last ``cw_*`` beat has been sent. Bit 2 mirrors GEN_VALID.

DEC_ERRORS counts decoder error codewords, each when its error beat is queued
for output. ENC_ERRORS counts encoder error codewords, each when the beat that
ends it is accepted. DEC_COUNT counts codewords that ended in a decoded or
failed status, each when decoding ends and before its first output beat is
sent, and its upper half counts those that failed.

ITER_CYCLES holds iteration lengths in ``clk`` cycles, measured as in section
6.5 of the specification, so each equals the reference model's beat count
times 128 / LANES. Every iteration is counted, the last one of a codeword
included, and no verify pass. A length is recorded once the pass after the
iteration is known to run. The lower half keeps the longest since the last
clear and the upper half the last one.

Every 16-bit counter field wraps from 0xFFFF to 0. A clearing write and an
event in the same ``clk`` cycle leave the count at 1, and ITER_CYCLES then
holds the new length in both halves.

LLR_t_x. Entry x of table t as 6-bit two's complement. A write stores the
6 bits as given and a read returns them, so 0x20 (-32) reads back as 0x20. The
mapper uses -31 in place of -32. The reset values are 0x0E, 0x0A, 0x06, 0x02,
0x3E, 0x3A, 0x36 and 0x32 for x = 0 to 7.

---------------------
8. Requests that meet
---------------------

The outcome of every pair of requests that can meet on one register, memory or
port is listed below. Where the order is free, either outcome is correct and
the testbench must accept both.

+------------------------------------------+--------------------------------------------------------------------+
| Requests                                 | Outcome                                                            |
+==========================================+====================================================================+
| LLR table write during a decoder load    | Refused with ``apb_pslverr`` within the usual wait states, also    |
|                                          | when the sender pauses in mid-codeword. The table and the codeword |
|                                          | in load are unchanged. For a write whose access phase sees the     |
|                                          | first beat or the beat with ``soft_last`` accepted, the order is   |
|                                          | free, and the write is either refused or carried out whole.        |
+------------------------------------------+--------------------------------------------------------------------+
| LLR table write or CTRL write, and the   | A codeword whose first beat is accepted before the setup cycle of  |
| first beat of a codeword                 | the write uses the old value, and one whose first beat is accepted |
|                                          | after ``apb_pready`` uses the new value. For a first beat accepted |
|                                          | in between the order is free, and the whole codeword uses one of   |
|                                          | the two values.                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| CTRL write while a codeword is in flight | The codeword keeps what it captured, and the write completes       |
|                                          | without waiting.                                                   |
+------------------------------------------+--------------------------------------------------------------------+
| Generator write (GEN_ADDR, GEN_DATA0 to  | Refused with ``apb_pslverr``. Nothing changes, GEN_ADDR and the    |
| GEN_DATA3) while GEN_VALID is set or a   | data registers included.                                           |
| codeword is in the encoder               |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| GEN_VALID cleared while a codeword is in | The codeword completes. Its remaining beats are accepted, and its  |
| the encoder                              | parity is formed with the generator words unchanged, because       |
|                                          | generator writes stay refused until its last ``cw_*`` beat has     |
|                                          | been sent. The first beat of the next codeword waits until         |
|                                          | GEN_VALID is set again.                                            |
+------------------------------------------+--------------------------------------------------------------------+
| Counter event and a clearing write in    | The event counts after the clear, so the field reads 1 afterwards, |
| the same ``clk`` cycle                   | and ITER_CYCLES holds the new length.                              |
+------------------------------------------+--------------------------------------------------------------------+
| Register read while traffic runs         | Returns the value of one ``clk`` cycle between the setup cycle and |
|                                          | ``apb_pready``.                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Decoder and encoder traffic              | Independent. They share only the register file.                    |
+------------------------------------------+--------------------------------------------------------------------+

---------
9. Resets
---------

9.1 Core reset
~~~~~~~~~~~~~~

``rst_n`` must be held low for at least four ``clk`` cycles with ``clk``
running. Both of its edges reach the core through a two-stage synchronizer on
``clk``. The core enters reset at the third rising edge of ``clk`` at which
``rst_n`` is low, or at the fourth where ``rst_n`` falls inside the setup and
hold window of the first. Until then the core runs on and the streams transfer
beats as usual. From the edge at which the core enters reset, ``soft_ready``,
``enc_ready``, ``dec_valid`` and ``cw_valid`` are 0. An input beat transferred
at that edge is discarded with its codeword, and an output beat transferred at
that edge counts as sent. Every codeword of which any beat was accepted before
the core entered reset is aborted. No further beat of it is sent, and no
status or counter reports it.

The core leaves reset at the third rising edge of ``clk`` at which ``rst_n`` is
high, or at the fourth, and ready and valid can rise only after that edge. The
core is in reset at each edge at which ``rst_n`` was low two edges before, so a
high time of one or two cycles between two pulses lets it out of reset for as
many cycles. A codeword started between the fall of ``rst_n`` and the edge at
which the core enters reset can have its first beats taken and is then aborted.

The reset returns every register to its reset value and clears GEN_VALID, so
``enc_ready`` stays low after the reset until GEN_VALID is set. The generator
memory keeps its words, but a generator write whose access was cut by the reset
may be lost, so firmware reloads the memory before it sets GEN_VALID. A beat
first offered after the core has entered reset is held and becomes the first
beat of a new codeword after the reset.

While the core is in reset, every APB access ends with ``apb_pslverr``. An
access pending when the synchronized core-ready level falls also ends with
``apb_pslverr``, whether or not its write had reached the core, and the
register defaults hold afterwards in either case.

9.2 APB reset
~~~~~~~~~~~~~

``presetn`` must be held low for at least four ``pclk`` cycles with ``pclk``
running. Both of its edges reach the APB slave through a two-stage
synchronizer on ``pclk``, so the slave enters reset at the third rising edge of
``pclk`` at which ``presetn`` is low, or at the fourth, and leaves it at the
third or fourth edge at which ``presetn`` is high. The slave is in reset at each
edge at which ``presetn`` was low two edges before, so a high time of one or two
cycles between two pulses lets it out of reset for as many cycles. From the edge
at which it enters reset, ``apb_pready`` and ``apb_pslverr`` are 0. The access
in progress is abandoned. The slave can still end it with ``apb_pready`` before
that edge, and the master, being in reset, ignores that. Its write takes effect
exactly once if the core had taken its request, and otherwise not at all, and a
read has no effect. The core keeps running with its registers, and no stream
notices the reset.

9.3 Outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~

The control outputs ``soft_ready``, ``enc_ready``, ``dec_valid``, ``cw_valid``,
``apb_pready`` and ``apb_pslverr`` are known from the edge at which their
logic enters reset, and a four-state simulation checks it. ``cw_last`` and
``cw_error`` are 0 and ``apb_prdata`` is 0 from that edge as well. The data and
sideband outputs ``dec_data``, ``dec_last``, ``dec_status`` and ``cw_data``
come from registers without a reset and can be unknown until they first carry
a beat.

9.4 Outcomes at and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of each reset case at the ports is listed below.

+------------------------------------------+--------------------------------------------------------------------+
| Case                                     | Outcome                                                            |
+==========================================+====================================================================+
| ``rst_n`` alone in mid-traffic           | Codewords are aborted as in section 9.1, accesses end as below,    |
|                                          | and the registers return to their defaults.                        |
+------------------------------------------+--------------------------------------------------------------------+
| ``rst_n`` during an APB access           | An access still pending when the synchronized core-ready level     |
|                                          | falls ends with ``apb_pslverr``.                                   |
+------------------------------------------+--------------------------------------------------------------------+
| Access in the first cycle after          | An access whose setup cycle falls within the window of section 6   |
| ``rst_n`` ends                           | after ``rst_n`` rises ends either with ``apb_pslverr`` and no      |
|                                          | effect, or normally (the order is free). A later access completes  |
|                                          | normally.                                                          |
+------------------------------------------+--------------------------------------------------------------------+
| Soft or encoder beat in the first cycle  | The beat is held until ``soft_ready`` or ``enc_ready`` rises, and  |
| after ``rst_n`` ends                     | is then taken as the first beat of a new codeword.                 |
+------------------------------------------+--------------------------------------------------------------------+
| ``presetn`` alone in mid-traffic         | Streams and registers are unchanged.                               |
+------------------------------------------+--------------------------------------------------------------------+
| ``presetn`` during an APB access         | The access is abandoned, and its write takes effect once or not at |
|                                          | all.                                                               |
+------------------------------------------+--------------------------------------------------------------------+
| Access in the first cycle after          | The access completes normally. The slave starts it once its own    |
| ``presetn`` ends                         | reset has ended, even if the access phase has already begun, and   |
|                                          | waits until any acknowledge from before the reset is low.          |
+------------------------------------------+--------------------------------------------------------------------+
| Both resets together                     | The core behaves as for ``rst_n`` and the APB port as for          |
|                                          | ``presetn``. After both end, accesses follow the ``rst_n`` rule    |
|                                          | above.                                                             |
+------------------------------------------+--------------------------------------------------------------------+
