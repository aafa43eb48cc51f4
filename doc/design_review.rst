..
   ----------------------------------------------------------------------------
   design_review.rst : review findings on the block plan
   ----------------------------------------------------------------------------

========================
LDPC Codec Design Review
========================

---------------------
1. Review of the plan
---------------------

The block plan was first reviewed before design work, from the requirements and
the plan alone. The review worked concrete cases through the plan in three
directions: ordinary operation, limits, errors and mode changes, and the
budgets. It recomputed the budgets and kept only faults that a failing case
shows. The plan was then fixed, and the specification carries every fix.
Findings R1 to R7 are serious and R8 to R12 minor.

-----------
2. Findings
-----------

The findings, their fixes and the test or run that covers each are listed
below. Test names are the runs of the top-level testbench, and names that
begin with ``a_`` are assertions in the RTL, which every run checks. Both are
described in the LDPC Codec Block Specification, section 15.1. Run numbers are
those of the run records.

+------+--------------------------------------+----------+------------------------------+----------------------------------+
| No.  | Failing case                         | Severity | Fix                          | Covered by                       |
+======+======================================+==========+==============================+==================================+
| R1   | At M = 10 a data column in layers 0, | serious  | The sequencer keeps the      | ``rates`` with random nonzero    |
|      | 3, 6 and 9 stays in the rotation of  |          | stored rotation of every     | data at every rate, stops by the |
|      | layer 9 through a verify pass, which |          | column and forms every shift | verify pass and dirty verify     |
|      | writes nothing. Shifts from a        |          | from it, in load, decode,    | passes, and ``failing``          |
|      | per-edge relative table put it 18    |          | verify pass and output.      |                                  |
|      | lanes off in layer 3, so no good     |          |                              |                                  |
|      | codeword ever stops by the verify    |          |                              |                                  |
|      | pass. All-zero data hides this.      |          |                              |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R2   | A layer of 46 edges at M = 6 stores  | serious  | A 6-bit position, a 13-bit   | ``rates`` with the cases at M =  |
|      | min1 at edge 40 as position 8 in a   |          | state and seven check-state  | 6 and M = 8 whose min1 lies      |
|      | 5-bit field, so edge 8 recovers min2 |          | words a layer (183, 201 and  | beyond position 31               |
|      | and edge 40 its own message, and the |          | 220 of 256 words at M = 6, 8 |                                  |
|      | result leaves the model.             |          | and 10).                     |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R3   | Phase 2 of a 29-edge layer still     | serious  | The held-state stall, and a  | The model's beat counts per rate |
|      | writes when phase 2 of the next,     |          | parent matrix with two light | with every stall rule itemized,  |
|      | 28-edge layer starts, so one beat    |          | and four heavy rows, so the  | ``workload`` at 624 cycles       |
|      | needs two posterior writes. In the   |          | M = 10 layers hold 29 or 30  | against 680 at 64 lanes and 312  |
|      | first nesting plan a 46-edge layer   |          | edges.                       | against 380 at 128 lanes, and    |
|      | followed by a 24-edge one overlapped |          |                              | ``a_phase2_overlap``,            |
|      | for 22 beats.                        |          |                              | ``a_read_write_bank``,           |
|      |                                      |          |                              | ``a_one_read``, ``a_read_write`` |
|      |                                      |          |                              | and ``a_v2c_beats``              |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R4   | At M = 10 the last layer writes its  | serious  | Each check-state macro is    | ``a_one_access``,                |
|      | signs and state into the check-state |          | arbitrated every beat in the | ``a_sign_wait``,                 |
|      | macro from which layer 0 of the next |          | order sign read, sign write, | ``a_state_done`` and             |
|      | iteration reads, and the 26 beats    |          | state write, state prefetch. | ``a_fetch_done``, ``rates`` with |
|      | around the boundary need 26 or more  |          | A sign word waits one beat   | several iterations at every      |
|      | accesses to it.                      |          | at most and the state words  | rate, and the model's            |
|      |                                      |          | are written from the held    | check-state stall count, at most |
|      |                                      |          | state, so no write buffer is | one beat an iteration            |
|      |                                      |          | needed.                      |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R5   | A write pending when the core reset  | serious  | A synchronized core-ready    | ``core_reset`` and               |
|      | falls is held with PREADY low and    |          | level ends pending and new   | ``apb_reset``, seeds 1 and 2,    |
|      | performed after the reset ends. A    |          | accesses with PSLVERR, the   | each in mid-traffic, during an   |
|      | core reset just after the            |          | core takes a request only    | access, and with an access in    |
|      | acknowledge can hide it, and the     |          | after seeing it low since    | the first cycle after the reset  |
|      | write is repeated.                   |          | its reset, and a write taken |                                  |
|      |                                      |          | before an APB reset takes    |                                  |
|      |                                      |          | effect once.                 |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R6   | ``enc_last`` arrives on beat 40 of   | serious  | ``cw_error`` with            | ``framing``, with early, missing |
|      | 64. The 40 beats have already left   |          | ``cw_last`` on one error     | and single-beat last beats and   |
|      | on ``cw_*``, which has no error      |          | beat, and success 0 with     | rate code 3, each followed by a  |
|      | signal, so the flash side receives a |          | iterations 0 in              | good codeword, and               |
|      | short codeword that looks good. The  |          | ``dec_status`` for a decoder | ``backpressure``, seeds 1 and 2  |
|      | decoder status has no free bit.      |          | error.                       |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R7   | NORM moves from 6 to 8 between two   | serious  | Rate, table, NORM and        | ``apb`` with NORM, MAX_ITER and  |
|      | iterations, so an edge that had 5    |          | MAX_ITER are captured with   | an LLR table written during      |
|      | added has 7 subtracted, and the      |          | the first beat, LLR table    | traffic and generator writes     |
|      | result depends on the synchronizer's |          | writes are refused during a  | refused, ``failing`` with CTRL   |
|      | phase. A generator write during the  |          | load (section 4.2), and      | written in flight, and the       |
|      | multiply mixes old and new rows and  |          | generator writes are refused | generator-write assertion of     |
|      | meets the multiply's reads on a      |          | while GEN_VALID is set or a  | ``enc_multiply``                 |
|      | single-port macro.                   |          | codeword is in the encoder.  |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R8   | LLR tables behind a clock gate       | minor    | Every clock gate in front of | ``core_reset``, seeds 1 and 2,   |
|      | enabled by the APB write strobe keep |          | a register with a reset has  | reads back every register        |
|      | their contents through a core reset. |          | the reset in its enable.     | default, the LLR tables included |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R9   | A 29-edge layer starting at beat 0   | minor    | The first pair read is       | ``a_write_back`` in every layer  |
|      | wants its first pair read at beat    |          | issued a beat early, since   | of every run                     |
|      | 34, which is even, so its write-back |          | it does not need the final   |                                  |
|      | lands at d + 9.                      |          | state.                       |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R10  | A same-cycle path from ``enc_valid`` | minor    | Every port and every ready   | ``backpressure``, seeds 1 and 2, |
|      | (north, 500 ps) to ``cw_valid``      |          | is a register. The codeword  | ``workload`` at 869 encode       |
|      | (south, 400 ps) leaves 70 ps for 259 |          | output holds four beats, in  | cycles against 900, and          |
|      | um of wire and the handshake logic.  |          | the port register and a      | placement at the slow corner     |
|      |                                      |          | three-entry skid buffer.     | (runs 007 and 008). Signed-off   |
|      |                                      |          |                              | port timing has not been run.    |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R11  | The three 13-bit states of all 128   | minor    | The cell estimate was        | The first synthesis at both lane |
|      | check rows stay at 64 lanes, so that |          | corrected.                   | counts (run 002) and the         |
|      | option is about 52,000 cells and not |          |                              | placement of both (runs 007 and  |
|      | 47,000.                              |          |                              | 008). Both are about twice the   |
|      |                                      |          |                              | estimate, and the 64-lane saving |
|      |                                      |          |                              | is 3,300 placed cells.           |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R12  | With 34 um regions and macros 33.25  | minor    | A 10 um channel between      | The placed floorplans of runs    |
|      | um wide, the pins of CS0, CS1 and V4 |          | columns B and C.             | 003 to 008, and a global route   |
|      | face the backs of column B across    |          |                              | of run 004's placement with 753  |
|      | 1.5 um and cannot leave on M4 and    |          |                              | tracks of overflow, mostly on M6 |
|      | climb to M6.                         |          |                              | at the west edge of column B     |
|      |                                      |          |                              | (run 007), which is open         |
+------+--------------------------------------+----------+------------------------------+----------------------------------+


-------------------------------
3. Noted without a failing case
-------------------------------

The clock insertion target of 300 ps at SS was close to a rough lower bound of
270 ps for a tree rooted on the west edge, so the target is now 350 ps.

The SRAM inputs need 50 ps of hold at every corner, so room for hold buffers is
left beside their pins.

The posterior bank stalls and the stall budget of 85 cycles an iteration depend
on the construction script and were not checked in the review. The reference
model counts 17 stall beats an iteration at M = 10, against 85 at 128 lanes and
45 at 64 lanes, and the ``workload`` run measures 312 and 624 cycles.


----------------------------
4. Second review of the plan
----------------------------

The plan was read a second time against the requirements, by working concrete
cases through it, after the design work had begun. Each case that held is
described below with the test that shows it and the fix. Every test failed on
the design as it stood and passes after the fix. The labels S1 to S6 are those
of the run table in the specification, section 15.1.

4.1 S1: GEN_VALID cleared in the middle of a codeword (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware clears GEN_VALID for a reload after the encoder has taken 10 of 64
data beats. ``enc_ready`` was low while GEN_VALID was clear, so the other beats
were never taken, the codeword stayed in the encoder, and every generator write
ended with PSLVERR. Only setting GEN_VALID again or a core reset ended the wait.

The ``apb`` run clears GEN_VALID ten beats into a slow codeword, reads STATUS
until the encoder is idle, reloads the generator and then expects the codeword
that waited meanwhile. On the old design the encoder was still busy after 100
reads. A clear GEN_VALID now holds back only the first beat of a codeword. A
started codeword takes its other beats, completes with the old generator words,
and the reload is accepted once the encoder is idle.

4.2 S2: a codeword corrected in the last iteration (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In iteration MAX_ITER a layer reads a nonzero syndrome, and its write-back
corrects the last wrong bit. A verify pass followed only a clean iteration, so
decoding stopped with success 0 on a valid codeword. With MAX_ITER = 1 every
word that arrived with an error failed. A model written from the old text
agreed with the RTL, so the rule had to change in both.

A verify pass now always follows iteration MAX_ITER, and its result sets the
success flag. The iterations field gives the number of iterations run, and
every iteration has an ITER_CYCLES count. The case generator adds words that
are corrected in the last iteration, at MAX_ITER = 1 at every rate and at
MAX_ITER = 10 at M = 10, and the ``rates`` run decodes them. On the old design
each of them ended with success 0.

4.3 S3: a short core reset during an APB access (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case was a core reset shorter than a ``pclk`` period while a request was
high, with the core-ready level rising again before the ``pclk`` side sampled
it. The design already held the level low while the request was high, so no
access hung. The same reset showed another fault. A request raised at the
``pclk`` edge just before the low arrived was taken by the core, which had
reopened as soon as it saw the request low, and was carried out after the
reset, while the access ended with PSLVERR.

The ``core_reset`` run steps a reset of four to seven cycles across a CTRL
write, one ``clk`` cycle at a time, at 48 positions. Each access must end, and
one that ends with PSLVERR must leave CTRL at its default. On the old design 11
positions failed, for example ``CTRL 0x00000c07 after a write refused across a
core reset at cycle 10 of it``. The core now stays closed for 64 ``clk`` cycles
after its reset before it looks for the request low, longer than the ``pclk``
side needs to see the low and drop its request (specification, section 8.3).
With the fix 38 of the 48 writes are refused and 10 are carried out, each as
its outcome says. The wait assumes a ``pclk`` of at least about 47.6 MHz.

4.4 S4: an LLR table write held open by a paused load (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An LLR table write during a decoder load waited in the core, with the
acknowledge low, until the load ended, so a pause of the flash side held
``apb_pready`` low. An APB reset in that time dropped the request, the next
access raised a new one, and the acknowledge of the old write was then taken
as the answer to the new access, which was never carried out.

The ``apb`` run pauses a load and writes an LLR entry, then repeats this with an
APB reset during the write and a CTRL write right after it. Every access in the
testbench must end within 12 wait states. On the old design the LLR write was
still open after 15 ``pclk`` cycles, and the CTRL write took 38 wait states and
reported success while CTRL still read ``0x00000a06``. An LLR table write during
a load is now refused with PSLVERR in one core cycle, as generator writes are
while the encoder holds a codeword.

4.5 S5: reset assertion passed the synchronizers at once (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages of ``ldpc_reset_sync`` had an asynchronous clear, so the
synchronized reset fell as soon as ``rst_n`` or ``presetn`` did. Between clock
edges it reached the D inputs of synchronous-reset flip-flops such as
``soft_ready`` and ``cw_valid`` inside their setup window, and the enables of
clock gates, while neighbouring logic kept running. Timing analysis cannot
cover an edge that has no relation to the clock.

The four-state reset simulation pulses each reset alone with both pin edges
20 ps before a clock edge, and fails when a synchronized reset changes anywhere
but at the second edge of its own clock that samples the pin. On the old
synchronizer it reported ``core_rst_n went to 0 at 2156.48 ns, 0 clock edges
after its pin, between clock edges``. The simulation shows where the edge
passes without a clock, and the metastability that follows is beyond it. Both
stages lost their asynchronous clear, so assertion and release each take two
clock edges, and ``test_mode`` still bypasses them for scan. The logic enters
reset at the third edge that finds the pin low, which the ``core_reset`` and
``apb_reset`` runs check, and sign-off lists each reset pin as a synchronizer
crossing.

4.6 S6: parity block-columns of weight 3 (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask for column weight 4, but every parity block-column had
weight 3. A pattern whose columns all have even weight is singular, and that
argument needs only one odd column. At M = 10 nine block-columns, 1152 code
bits, were below the required weight without need, in codes that fix the data
stored in flash. The column-weight check of the reference model's self-check
(``python3 model/ldpc_model.py check``) reports the old code as wrong at every
rate.

The construction script now searches for a parity pattern of row and column
weight 4 and rank M - 1 and leaves out one entry, which makes it nonsingular.
Every rate has M - 1 parity block-columns of weight 4 and one of weight 3, and
279, 287 and 295 edges at M = 6, 8 and 10. The girth stays 6. The longest
iteration at M = 10 is 312 cycles against 380 at 128 lanes and 624 against 680
at 64 lanes, measured by the ``workload`` run and equal to the model. The
decoder RTL needed no change, because its widths already cover layers of 55
edges and 28 message pairs. The new cases showed a race in the testbench's
``failing`` run, which wrote the next case's CTRL before the last codeword of a
case had started. That run now waits for the first beat.
