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
|      | 5-bit field, so edge 8 recovers min2 |          | words a layer (180, 198 and  | beyond position 31               |
|      | and edge 40 its own message, and the |          | 216 of 256 words at M = 6, 8 |                                  |
|      | result leaves the model.             |          | and 10).                     |                                  |
+------+--------------------------------------+----------+------------------------------+----------------------------------+
| R3   | Phase 2 of a 29-edge layer still     | serious  | The held-state stall, and a  | The model's beat counts per rate |
|      | writes when phase 2 of the next,     |          | parent matrix with two light | with every stall rule itemized,  |
|      | 28-edge layer starts, so one beat    |          | and four heavy rows, so the  | ``workload`` at 616 cycles       |
|      | needs two posterior writes. In the   |          | M = 10 layers hold 28 or 29  | against 680 at 64 lanes and 308  |
|      | first nesting plan a 46-edge layer   |          | edges.                       | against 380 at 128 lanes (run    |
|      | followed by a 24-edge one overlapped |          |                              | 008), and ``a_phase2_overlap``,  |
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
|      |                                      |          | are written from the held    | check-state stall count, 0 at    |
|      |                                      |          | state, so no write buffer is | every rate                       |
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
|      | result depends on the synchronizer's |          | writes wait for the load to  | refused, ``failing`` with CTRL   |
|      | phase. A generator write during the  |          | end, and generator writes    | written in flight, and the       |
|      | multiply mixes old and new rows and  |          | are refused while GEN_VALID  | generator-write assertion of     |
|      | meets the multiply's reads on a      |          | is set or a codeword is in   | ``enc_multiply``                 |
|      | single-port macro.                   |          | the encoder.                 |                                  |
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

The posterior bank stalls and the stall budget of 94 cycles an iteration depend
on the construction script and were not checked in the review. The reference
model counts 22 stall beats an iteration at M = 10, against 94 at 128 lanes and
54 at 64 lanes, and the ``workload`` run measures 308 and 616 cycles
(run 008).

----------------------------
4. Second review of the plan
----------------------------

The plan was read again against the requirements after the design work had
begun. Each case below was shown by a test on the design as it stood, and
then fixed.

4.1 Reset assertion passed the synchronizers at once (serious)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is reset alone while the flash and host logic run on ``clk``, and
``rst_n`` falls just before a ``clk`` edge. The stages of ``ldpc_reset_sync``
had an asynchronous clear, so the synchronized reset fell at once and reached
the D inputs of synchronous-reset flip-flops such as ``soft_ready`` and
``cw_valid`` inside their setup window, and the enables of clock gates. A
ready or valid register could go metastable while its neighbours sampled it,
and a gated clock could be cut short. Timing analysis cannot cover an edge
that has no relation to ``clk``. ``presetn`` had the same path into the APB
slave.

The four-state reset simulation pulses each reset alone with both pin edges
20 ps before a clock edge, and fails when a synchronized reset changes
anywhere but at the second edge of its own clock that samples the pin. On the
old synchronizer it reported ``core_rst_n went to 0 at 2156.48 ns, 0 clock
edges after its pin, between clock edges``, and the same for ``apb_rst_n``.
The simulation shows where the edge passes without a clock. The metastability
and the short clock pulse that follow from it are beyond an RTL simulation.

Both stages lost their asynchronous clear, so assertion and release each take
two clock edges, and ``test_mode`` still bypasses the stages for scan. The
logic enters reset at the third edge that finds the pin low, and ready and
valid are low from that edge, which the ``core_reset`` and ``apb_reset`` runs
check. The minimum reset of four cycles of its own clock stays, and now also
sets the stages from power-up. Sign-off lists each reset pin as a synchronizer
crossing.
