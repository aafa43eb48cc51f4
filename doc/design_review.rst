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

The block plan was reviewed once, before design work, from the requirements and
the plan alone. The review worked concrete cases through the plan in three
directions: ordinary operation, limits, errors and mode changes, and the
budgets. It recomputed the budgets and kept only faults that a failing case
shows. The plan was then fixed, and the specification carries every fix.
Findings R1 to R7 are serious and R8 to R12 minor.

-----------
2. Findings
-----------

The findings, their fixes and the test or run that covers each are listed
below. Test names are the runs of the top-level testbench.

+------+--------------------------------------+----------+------------------------------+----------------------------+
| No.  | Failing case                         | Severity | Fix                          | Covered by                 |
+======+======================================+==========+==============================+============================+
| R1   | At M = 10 a data column in layers 0, | serious  | The sequencer keeps the      | ``rates`` with random      |
|      | 3, 6 and 9 stays in the rotation of  |          | stored rotation of every     | nonzero data at every      |
|      | layer 9 through a verify pass, which |          | column and forms every shift | rate, stops by the verify  |
|      | writes nothing. Shifts from a        |          | from it, in load, decode,    | pass and a dirty verify    |
|      | per-edge relative table put it 18    |          | verify pass and output.      | pass, and ``failing``      |
|      | lanes off in layer 3, so no good     |          |                              |                            |
|      | codeword ever stops by the verify    |          |                              |                            |
|      | pass. All-zero data hides this.      |          |                              |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R2   | A layer of 46 edges at M = 6 stores  | serious  | A 6-bit position, a 13-bit   | ``rates`` with cases at M  |
|      | min1 at edge 40 as position 8 in a   |          | state and seven check-state  | = 6 and M = 8 whose min1   |
|      | 5-bit field, so edge 8 recovers min2 |          | words a layer.               | lies beyond position 31    |
|      | and edge 40 its own message, and the |          |                              |                            |
|      | result leaves the model.             |          |                              |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R3   | Phase 2 of a 29-edge layer still     | serious  | The held-state stall, and a  | The reference model's beat |
|      | writes when phase 2 of the next,     |          | parent matrix with two light | counts per rate with every |
|      | 28-edge layer starts, so one beat    |          | and four heavy rows, so the  | stall kind itemized,       |
|      | needs two posterior writes. In the   |          | M = 10 layers hold 28 or 29  | ``workload`` against 380   |
|      | first nesting plan a 46-edge layer   |          | edges.                       | cycles, and the            |
|      | followed by a 24-edge one overlapped |          |                              | single-access assertion on |
|      | for 22 beats.                        |          |                              | posterior banks and        |
|      |                                      |          |                              | message-buffer macros      |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R4   | At M = 10 the last layer writes its  | serious  | Each check-state macro is    | The single-access          |
|      | signs and state into the check-state |          | arbitrated every beat with   | assertion on both          |
|      | macro from which layer 0 of the next |          | reads first, writes wait in  | check-state macros,        |
|      | iteration reads, and the 26 beats    |          | an 8-word buffer, and the    | ``rates`` with several     |
|      | around the boundary need 26 or more  |          | model counts any stall.      | iterations at every rate,  |
|      | accesses to it.                      |          |                              | and the model's boundary   |
|      |                                      |          |                              | stall count                |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R5   | A write pending when the core reset  | serious  | A synchronized core-ready    | ``core_reset`` and         |
|      | falls is held with PREADY low and    |          | level ends pending and new   | ``apb_reset``, each in     |
|      | performed after the reset ends. A    |          | accesses with PSLVERR, the   | mid-traffic, during an     |
|      | core reset just after the            |          | core takes a request only    | access, and with an access |
|      | acknowledge can hide it, and the     |          | after seeing it low since    | in the first cycle after   |
|      | write is repeated.                   |          | its reset, and a write taken | the reset                  |
|      |                                      |          | before an APB reset takes    |                            |
|      |                                      |          | effect once.                 |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R6   | ``enc_last`` arrives on beat 40 of   | serious  | ``cw_error`` with            | ``framing``, with early    |
|      | 64. The 40 beats have already left   |          | ``cw_last`` on one error     | and missing last beats and |
|      | on ``cw_*``, which has no error      |          | beat, and success 0 with     | rate code 3, each followed |
|      | signal, so the flash side receives a |          | iterations 0 in              | by a good codeword         |
|      | short codeword that looks good. The  |          | ``dec_status`` for a decoder |                            |
|      | decoder status has no free bit.      |          | error.                       |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R7   | NORM moves from 6 to 8 between two   | serious  | Rate, table, NORM and        | ``apb`` with NORM,         |
|      | iterations, so an edge that had 5    |          | MAX_ITER are captured with   | MAX_ITER, an LLR table and |
|      | added has 7 subtracted, and the      |          | the first beat, LLR table    | the generator written      |
|      | result depends on the synchronizer's |          | writes wait for the load to  | during traffic, and        |
|      | phase. A generator write during the  |          | end, and generator writes    | ``failing``                |
|      | multiply mixes old and new rows and  |          | are refused while GEN_VALID  |                            |
|      | meets the multiply's reads on a      |          | is set or a codeword is in   |                            |
|      | single-port macro.                   |          | the encoder.                 |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R8   | LLR tables behind a clock gate       | minor    | Every clock gate in front of | ``core_reset`` reads back  |
|      | enabled by the APB write strobe keep |          | a register with a reset has  | every register default     |
|      | their contents through a core reset. |          | the reset in its enable.     |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R9   | A 29-edge layer starting at beat 0   | minor    | The first pair read is       | An assertion in the RTL    |
|      | wants its first pair read at beat    |          | issued a beat early, since   | that the first pair read   |
|      | 34, which is even, so its write-back |          | it does not need the final   | of every layer falls at    |
|      | lands at d + 9.                      |          | state.                       | most 5 beats after its     |
|      |                                      |          |                              | last edge read             |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R10  | A same-cycle path from ``enc_valid`` | minor    | Every port is registered,    | Signed-off timing of the   |
|      | (north, 500 ps) to ``cw_valid``      |          | with a two-entry skid buffer | port paths,                |
|      | (south, 400 ps) leaves 70 ps for 259 |          | behind every registered      | ``backpressure``, and      |
|      | um of wire and the handshake logic.  |          | ready.                       | ``workload`` against 900   |
|      |                                      |          |                              | encode cycles              |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R11  | The three 13-bit states of all 128   | minor    | The cell estimate is         | The first synthesis at     |
|      | check rows stay at 64 lanes, so that |          | corrected.                   | both lane counts, recorded |
|      | option is about 52,000 cells and not |          |                              | with the runs              |
|      | 47,000.                              |          |                              |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+
| R12  | With 34 um regions and macros 33.25  | minor    | A 10 um channel between      | The placed floorplan and   |
|      | um wide, the pins of CS0, CS1 and V4 |          | columns B and C.             | the global-route           |
|      | face the backs of column B across    |          |                              | congestion map of the      |
|      | 1.5 um and cannot leave on M4 and    |          |                              | first layout               |
|      | climb to M6.                         |          |                              |                            |
+------+--------------------------------------+----------+------------------------------+----------------------------+

-------------------------------
3. Noted without a failing case
-------------------------------

The clock insertion target of 300 ps at SS was close to a rough lower bound of
270 ps for a tree rooted on the west edge, so the target is now 350 ps.

The SRAM inputs need 50 ps of hold at every corner, so room for hold buffers is
left beside their pins.

The posterior bank stalls and the stall budget of 94 cycles an iteration depend
on the construction script and were not checked in the review. The reference
model's beat counts and the ``workload`` run's iteration figure cover them.
