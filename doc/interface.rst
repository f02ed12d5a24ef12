Interface specification of ec_engine
====================================

ec_engine computes linear combinations over GF(2^8) of the strips of a stripe. A group of up to 32 strips of 256 bytes enters on the
west AXI4-Stream port, is held in one bank of the stripe buffer, and is read back offset by offset into 32 byte lanes. Each result row
is the sum, over the strips of the group, of the strip's data multiplied by that strip's coefficient for the row. The coefficients
come from one of eight matrix slots. Encode, delta update and rebuild differ only in the slot that the group names and in the strips
that it carries. Results leave on the east AXI4-Stream port, one 256-bit beat per cycle. A 16-bit register ring on its own clock
loads coefficients, sets up slots and starts the sequential build of decode slots.

Everything in this document is seen at the ports. Times are counted in rising edges of the named clock.

Arithmetic and code
-------------------

The field is GF(2^8) modulo x^8+x^4+x^3+x^2+1 (0x11d). Addition is bitwise XOR. A coefficient c multiplies a byte by the bit
matrix whose column j is c*x^j reduced modulo the field polynomial.

A code has d data strips with strip indices 0 to d-1 and m parity strips with strip indices d to d+m-1, where 1 <= m <= 8,
1 <= d and d+m <= 32. Parity strip d+q is parity row q. The code geometry is a core register, written by the ring command
GEOMETRY_WRITE. Its reset value is d = 24, m = 8.

The coefficient memory holds eight slots of 32 words of 64 bits. The word of slot s for strip index j is at address s*32+j, and its
byte r (bits 8r+7 to 8r) is the coefficient of strip j in output row r. Each slot also has a row count k (1 to 8) and a valid bit.
The encode slot of a Cauchy code holds, for data strip j, the byte C[q][j] = 1/(q XOR (m+j)) in row q (q < m), and for parity strip
d+q the unit word of row q. The engine does not compute it: the controller writes it with COEF_WRITE.

For a group of strips at positions p = 0 to n-1 with strip indices s(p), a slot s with k rows, the result byte b of row r at offset
o is

    R[r][o][b] = XOR over p of coef(s*32 + s(p)).byte(r) * D[p][32*o + b]

where D[p] is the 256-byte strip at position p. The operations use this one rule as follows.

=========== ==== ===================================================== ==================================
operation   code group contents                                        slot
=========== ==== ===================================================== ==================================
encode      0    the d data strips (any subset may be sent)            encode slot, k = m
delta       1    old and new copy of each changed data strip, then     encode slot, k = m
                 the m old parity strips                               (new parity = old parity + C (old + new))
rebuild     2    surviving strips (data and parity)                    decode slot built for the failures
=========== ==== ===================================================== ==================================

Operation 3 is invalid (see Errors). The operation code is otherwise not used by the datapath.

Ports
-----

========================= ===== ===== ========== ==========================================================
port                      dir   width clock      function
========================= ===== ===== ========== ==========================================================
core_clk                  in    1                core clock, 155 MHz (6.451 ns), or 180 MHz (5.555 ns) in that grade
core_rst_n                in    1     async      core reset, active low
ring_clk                  in    1                ring clock, 50 MHz, asynchronous to core_clk
ring_rst_n                in    1     async      ring reset, active low
s_axis_tdata              in    256   core_clk   strip data, byte b in bits 8b+7:8b
s_axis_tuser              in    10    core_clk   [4:0] strip index, [7:5] slot, [9:8] operation
s_axis_tvalid             in    1     core_clk   beat valid
s_axis_tlast              in    1     core_clk   last beat of a group
s_axis_tready             out   1     core_clk   from a register
m_axis_tdata              out   256   core_clk   result beat, byte b in bits 8b+7:8b
m_axis_tuser              out   7     core_clk   [2:0] row, [5:3] offset, [6] group error
m_axis_tvalid             out   1     core_clk   from a register
m_axis_tlast              out   1     core_clk   last beat of a group
m_axis_tready             in    1     core_clk   east ready
ring_in_data              in    16    ring_clk   ring word from the previous node
ring_in_frame             in    1     ring_clk   first word of a frame
ring_out_data             out   16    ring_clk   ring word to the next node, from a register
ring_out_frame            out   1     ring_clk   first word of a frame, from a register
scan_en                   in    1     static     scan shift enable
test_mode                 in    1     static     test mode
scan_in                   in    9     shift      chains 0 to 7 on core_clk, chain 8 on ring_clk
scan_out                  out   9     shift      chain outputs
========================= ===== ===== ========== ==========================================================

In functional operation scan_en and test_mode are 0. Every input is sampled at the rising edge of its clock, and every output changes
only after it.

Ingest
------

A beat is accepted at a rising edge of core_clk at which s_axis_tvalid and s_axis_tready are both high. A group is a sequence of
strips, each of exactly eight beats, in strip-major order: beat o of a strip (o = 0 to 7) holds bytes 32o to 32o+31 of the strip, and
is called offset o. The last beat of the group has s_axis_tlast high. The strip index in s_axis_tuser[4:0] must be the same on all eight
beats of a strip. The slot and the operation are taken from the first beat of the group, and are ignored on later beats. The position of
a strip is its arrival order in the group (0 to 31). A strip index may appear more than once in a group (a delta update carries the old
and the new copy of a strip), and the group's result counts every copy.

s_axis_tready is driven from a register. It falls only in these cases, and the source must simply hold its beat until it rises:

* during a core reset and until the third rising edge of core_clk after core_rst_n rises (see Resets);
* when the first beat of a group cannot yet enter a bank, because both banks hold groups that are not yet fully read;
* when the first beat of a group names a slot that a ring coefficient write or a decode build is working on (the group waits until
  that command ends).

The engine holds up to three accepted beats that it cannot yet write, so s_axis_tready can fall one or two cycles after the beat that
had to wait. s_axis_tready is high again at most one edge after the waiting first beat enters its bank. Beats of a group after its
first are never held for their own sake.

Output
------

Each group gives 8k result beats, where k is the row count of its slot at its first beat (1 if that slot was not valid). They leave in
offset-major order: offset 0 rows 0 to k-1, offset 1 rows 0 to k-1, up to offset 7. Beat (row r, offset o) holds bytes 32o to 32o+31
of result row r. m_axis_tuser[2:0] is r, m_axis_tuser[5:3] is o, and m_axis_tuser[6] is the group error bit. m_axis_tlast is high on
the last beat of the group (offset 7, row k-1). Groups leave in the order in which they arrived.

A beat is taken at a rising edge at which m_axis_tvalid and m_axis_tready are both high. m_axis_tready may be low for any number of
cycles and may change in any cycle. Each beat is presented until it is taken, and no beat is lost or repeated.

Read schedule and latency
-------------------------

The following holds while the ring sends no core-bound command, no decode build runs and m_axis_tready is held high. A group is read
in offset-major order, one read per core cycle: read i = o*n + p reads offset o of the strip at position p, for a group of n strips.

* The first read of a group is at edge A+3, where A is the edge that accepted its last beat, or one edge after the last read of the
  group before it, whichever is later. A group of a single beat, which is always in error, has its first read at A+4 in place of
  A+3.
* Each later read follows the one before it by one edge, except that the last read of an offset (p = n-1) comes k' edges after the
  last read of the offset before it, or one edge after the read before it, whichever is later, where k' is the row count of that
  earlier offset's group (it may be the last offset of the previous group).
* Row 0 of offset o is on m_axis at edge L+4, where L is the edge of the last read of offset o, and rows 1 to k-1 follow on the next
  k-1 edges. "On m_axis at edge t" means that m_axis_tvalid is high with that beat just after edge t, so it is taken at edge t+1.

The latency from the last read of an offset to its first result beat is therefore 4 core cycles. The bound is 9. A group with n strips
and k rows takes 8*max(n, k) read cycles, so a stream of groups is accepted at one beat per cycle whenever n >= k (a 24+8 encode,
n = 24, k = 8, takes 192 cycles, and an 8+8 encode 64). Where n < k the output sets the pace.

The banks alternate. The first beat of a group may enter a bank one edge after the last read of the group that the bank held, so a
stream of equal groups with n >= k is accepted without a gap.

A ring command that reads or writes the coefficient memory delays the reads by one cycle, and a decode build delays them for the whole
build. Other core commands do not delay the reads. Back-pressure on m_axis delays reads only when the output would otherwise overflow. Neither changes any result.

Errors
------

The group error bit is m_axis_tuser[6]. A group is marked in error, and still gives all its 8k beats with TLAST on the last, in these
cases:

====================================================================== ===================================================
case                                                                   outcome
====================================================================== ===================================================
operation 3 on the first beat                                          error on every beat of the group
slot not valid at the first beat                                       k = 1, error on every beat
strip index >= d+m on any beat                                         error on every beat
strip index changes within the eight beats of a strip                  error on every beat
s_axis_tlast on a beat other than offset 7 of a strip                  the group ends there, a partial strip counts as a
                                                                       strip, error on every beat
more than 32 strips before s_axis_tlast                                beats after the 32nd strip are accepted and
                                                                       dropped, error on every beat
coefficient write or decode build to the group's slot accepted by the  error on every beat whose offset has its last
core between the group's first beat and its last read                  read after the command, and always on the TLAST beat
====================================================================== ===================================================

The data of a beat with the error bit set are not defined. The beats of other groups are not affected by an error group.

Every slot is invalid after a core reset, and the destination slot of a failed decode build stays invalid. A group that names
an invalid slot is never held for that reason. It is accepted to its TLAST like any other group and gives exactly eight beats
(row 0 of offsets 0 to 7), each with the error bit set and TLAST on the offset-7 beat, so the receiver can count its beats from
the slot state alone. Only a command that is working on the slot holds the group at ingest (see Ingest).

Ring
----

The ring is a daisy chain of 16-bit registers on ring_clk. This block is one stage: every word on ring_in_data and ring_in_frame
appears on ring_out_data and ring_out_frame exactly one ring_clk cycle later, changed only as this section says. A frame is four
consecutive words, the first marked by ring_in_frame:

==== ======================================================================================================
word contents
==== ======================================================================================================
0    header: [15:8] hop count, [7] write (1) or read (0), [6:0] zero
1    register address in [7:0], [15:8] zero
2    data: the value to write, or for a read any value, replaced by the register's value
3    status: [1:0] set by the addressed node (0 none, 1 accepted, 2 busy, 3 error), [15:2] zero
==== ======================================================================================================

A node is addressed when the hop count that it receives is 0. Every node passes the header on with the hop count decremented by one
(modulo 256), so the nodes after the addressed one are not addressed. For a read, the addressed node puts the register's value into
word 2. The access takes effect when word 3 arrives, and the node writes the status into word 3. Words that are not part of a frame
pass unchanged. A frame that is cut short by a new ring_in_frame is abandoned without any access. A read of an address that is not
in the register map returns word 2 unchanged, with status error.

Status accepted means that the write took effect or that word 2 holds the read value. Busy means that a command is already pending
and nothing was done. Error means that the address is not in the register map, that a read-only register was written, or that a
core-bound command was refused (core in reset, or an undefined opcode). Nothing was done on busy or error, and the controller
may send the frame again.

Ring register map
~~~~~~~~~~~~~~~~~

All registers are 16 bits and in the ring domain. Unused bits read 0.

======= =========== ====== ========== ===========================================================================
address name        access reset      contents
======= =========== ====== ========== ===========================================================================
0x00    ID          R      0xec02     block identifier and revision
0x01    STATUS      R/W1C  see bits   [0] CORE_IN_RESET (R), [1] RESET_SEEN (W1C), [2] CMD_PENDING (R),
                                      [3] ANS_VALID (R), [4] ANS_ERROR (R), [5] CMD_ABORTED (W1C)
0x02    COMMAND     R/W    0          write issues a core command: [3:0] opcode, [6:4] slot, [11:7] strip index
0x03    TAG         R      0          [3:0] tag of the last accepted command
0x04    ARG0        R/W    0          command argument bits 15:0
0x05    ARG1        R/W    0          command argument bits 31:16
0x06    ARG2        R/W    0          command argument bits 47:32
0x07    ARG3        R/W    0          command argument bits 63:48
0x08    ANSWER0     R      0          answer bits 15:0
0x09    ANSWER1     R      0          answer bits 31:16
0x0a    ANSWER2     R      0          answer bits 47:32
0x0b    ANSWER3     R      0          answer bits 63:48
0x0c    ANSWER_TAG  R      0          [3:0] tag of the answer held in ANSWER0 to ANSWER3
0x0d    SCRATCH     R/W    0          free register for ring tests
======= =========== ====== ========== ===========================================================================

CORE_IN_RESET is the core reset state seen in the ring domain. RESET_SEEN is set while CORE_IN_RESET is 1 and stays set until it is
written with 1 after the core has left reset. CMD_PENDING is set when a command is accepted and cleared when its answer arrives or when
it is aborted. ANS_VALID is cleared when a command is accepted and set when its answer arrives, with ANS_ERROR from the answer.
CMD_ABORTED is set when a core reset aborts a pending command, and is cleared by writing 1 or by the next accepted command. A pending
command is aborted one ring_clk cycle after CORE_IN_RESET becomes 1.
ANS_ERROR is meaningful only while ANS_VALID is 1. COMMAND reads back the last accepted command.

Core commands
~~~~~~~~~~~~~

Writing COMMAND with a defined opcode, while CMD_PENDING is 0 and CORE_IN_RESET is 0, is accepted: the tag (a 4-bit counter) is
incremented, the opcode, slot, strip index and the 64-bit argument ARG3:ARG0 are captured and sent to the core. The ARG registers may
be written again at once. Writing COMMAND with an undefined opcode gives error (also while a command is pending), while CORE_IN_RESET is 1 gives error,
and otherwise while CMD_PENDING is 1 gives busy. No command is sent in these cases. Every command is answered once it has been carried out in the core: the
answer carries the command's tag, an error bit and 64 bits of data, and is taken only if its tag equals TAG and CMD_PENDING is 1.
Every command is idempotent, so a command whose fate is unknown (after a ring reset) may be sent again.

The core receives a command at most one ring_clk cycle and five core_clk cycles after the ring_clk edge that samples word 3 of its
COMMAND frame, or, after a ring reset, once it has finished a command that it took before the reset. Every command other than
DECODE_BUILD is answered (ANS_VALID 1) at most six core_clk cycles and five ring_clk cycles after the core receives it.

====== ================ ======================================================= ============================================
opcode name             argument                                                answer data, error
====== ================ ======================================================= ============================================
0x1    COEF_WRITE       64-bit word for address slot*32 + strip index           0; never an error
0x2    COEF_READ        none                                                    the word at slot*32 + strip index
0x3    SLOT_WRITE       [3:0] rows k, [4] valid                                 0; error, slot unchanged, if valid = 1 and k is
                                                                                0 or more than 8
0x4    SLOT_READ        none                                                    [3:0] rows, [4] valid
0x5    GEOMETRY_WRITE   [5:0] d, [11:8] m                                       0; error, unchanged, unless 1 <= m <= 8,
                                                                                1 <= d and d+m <= 32
0x6    GEOMETRY_READ    none                                                    [5:0] d, [11:8] m
0x7    DECODE_BUILD     [31:0] failure mask, [34:32] source slot; the command   [3:0] rows f, [31:16] build cycles; error if
                        slot is the destination                                 the build failed
0x8    ENGINE_READ      none                                                    [15:0] groups completed, [31:16] groups with
                                                                                error (counters since core reset)
====== ================ ======================================================= ============================================

Answer bits that the table does not name are 0, and the data of an answer with the error bit are not defined.

A group is counted as completed when its TLAST beat is taken on m_axis, and as in error when that beat has m_axis_tuser[6] set.
Both counters are cleared by a core reset. The count of groups completed wraps from 0xffff to 0. The count of groups in error
stops at 0xffff and holds there until the next core reset, so that it never reads lower than the true count.

Decode build
~~~~~~~~~~~~

DECODE_BUILD makes the destination slot T a decode slot for the failure mask F (bit j set for a failed strip j), from the encode slot
S, for the current code geometry. Slot T becomes invalid when the build starts. The build fails, and T stays invalid and keeps its row count, if F has no bit
set, more bits set than m, a bit at an index of d+m or more, if T equals S, or if the submatrix to be inverted is singular (possible
only if the source slot does not hold a Cauchy code). The words of T are not defined after a failed build. Otherwise T gets row
count f (the number of failed strips) and becomes valid. The source slot need not be valid. S must hold the unit word of row q at
strip index d+q for every parity row q, as an encode slot does. Otherwise the words of T are not defined.

Row r of the decode slot recovers the r-th failed strip in ascending strip index. Its coefficients are those of the survivors: the
failed data strips are found from the surviving data strips and the first f_d surviving parity strips in ascending order, where f_d is
the number of failed data strips, and a failed parity strip is recovered as its encode row applied to the data. The words of failed
strips, of unused parity strips and of strip indices beyond the code hold 0 in every used row. Bytes of rows f to 7 are 0. The result
does not depend on the order of elimination.

A build takes at most 4,000 core cycles from the core's receipt of the command to its answer. The answer gives the number of core
cycles that the build took. During the build the read schedule stops, and new groups that name slot T wait at ingest.

Requests that meet
------------------

========================================================= ============================================================================
case                                                      outcome
========================================================= ============================================================================
COEF_WRITE or DECODE_BUILD to the slot of a group that    the group is marked in error (Errors); the write or build is carried out
is in a bank                                              and is not delayed by the group
COEF_WRITE or DECODE_BUILD to a slot named by a group     the group waits at ingest until the command has ended; it then uses the new
whose first beat arrives while the command runs           contents and is not in error. It takes the slot's row count and validity as
                                                          the command leaves them.
COEF_WRITE to a slot used by no group in a bank           no effect on traffic except the one-cycle read delay
SLOT_WRITE or GEOMETRY_WRITE during traffic               groups already accepted keep the row count they took at their first beat;
                                                          the geometry check applies to beats accepted after the write. A group is
                                                          accepted at the edge that accepts its first beat, also when that beat
                                                          waits for a bank. Its row count and its slot's validity are those of that
                                                          edge, each beat is checked against the geometry of the edge that accepts
                                                          it, and a coefficient write or decode build to its slot that the core
                                                          accepts after that edge marks it in error (Errors).
two core commands back to back                            the second is refused with busy until the first has been answered; the
                                                          controller sends it again
ring read or write of a ring register during a command    carried out at once, never busy
core reset with a command pending                         the command is aborted in the ring (CMD_PENDING 0, CMD_ABORTED 1); whether
                                                          it took effect before the reset is not defined, and a reset slot table is
                                                          all invalid anyway; a core reset that meets the arrival of the answer
                                                          ends either as answered or as aborted
ring reset with a command pending                         the core completes the command it has taken and drops its answer; the ring
                                                          restarts with nothing pending
core and ring reset together                              both of the above; after both end the ring refuses core commands until
                                                          CORE_IN_RESET reads 0
========================================================= ============================================================================

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block. Both clocks must run during a reset. Either
clock may stop outside a reset. The other side goes on, and a command or answer that crosses waits for it.

core_rst_n low clears the core domain: both banks and all groups in them (a group whose beats had begun to leave ends without its
remaining beats and without TLAST), the output queue and port register, the slot table (every slot invalid with row count 0, so SLOT_READ answers 0), the geometry (back to
d = 24, m = 8), the decode builder (a build in progress is abandoned) and the engine counters. The coefficient memory keeps its
contents, and no write into it can be started or cut short by the reset. s_axis_tready and m_axis_tvalid are low from the
assertion of core_rst_n, and stay low until the third rising edge of core_clk after core_rst_n rises, at which s_axis_tready
first rises. The ring domain sees the core reset as CORE_IN_RESET within three ring_clk cycles of its assertion and clears it
within three ring_clk cycles of that third core_clk edge.

ring_rst_n low clears the ring domain: every ring register, the tag, a pending command (its answer is dropped), and the ring stage.
ring_out_frame and ring_out_data are 0 while ring_rst_n is low and until the third rising edge of ring_clk after it rises. The word
on ring_in at that edge is the first to pass, one cycle later, so a frame that is in the node during the reset is lost. The core domain and its traffic are not affected.

============ ============================== ============================================================================
reset        minimum low time               reason
============ ============================== ============================================================================
core_rst_n   100 ns (16 core_clk cycles at  the ring domain must see CORE_IN_RESET (up to three ring_clk cycles) before
             155 MHz, 18 at 180 MHz)        the core leaves reset, so that a pending command is aborted and not answered
ring_rst_n   60 ns (3 ring_clk cycles)      the core must see the ring reset (up to three core_clk cycles) and drop the
                                            answer of a command that it has taken, before the ring leaves reset
============ ============================== ============================================================================

The resets may be asserted and released in any order and at any time relative to the clocks and to each other, and the minimum applies
to each one alone.

Test mode
---------

With test_mode = 1 the reset synchronizers are bypassed, so the reset ports act on the flip-flops directly, and the SRAMs are
disabled. With scan_en = 1 the nine scan chains shift: chains 0 to 7 on core_clk and chain 8 on ring_clk, at up to 25 MHz. Chain
lengths and the order of flip-flops are given with the hand-off views of the layout (ec_engine_scan_chains.tsv). Scan is not used in functional operation.
