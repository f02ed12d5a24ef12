Design of ec_engine
===================

ec_engine is the striped erasure-coding engine of the mass-memory controller, hardened as one flat block on IHP SG13G2 at
155 MHz, and closed in the same outline at a faster grade of 180 MHz (Grades). A group of up to 32 strips of 256 bytes arrives on the west edge as 256-bit AXI4-Stream beats and is written into one
bank of a ping-pong stripe buffer, while the other bank is read back in offset-major order into 32 byte lanes. Each lane
multiplies its byte by eight GF(2^8) coefficients per cycle and accumulates eight output rows. The results leave on the east
edge, one 256-bit beat per cycle. Encode, delta update and rebuild are all linear combinations of the strips of a group, so they
share one datapath and differ only in the matrix slot that the group names. A 16-bit register ring on its own clock loads
coefficients, sets up slots and starts the sequential build of decode slots.

What is seen at the ports is specified in the Interface specification of ec_engine, which is binding where this document
summarizes it.

Data flow
---------

The ingest unit takes each accepted beat into its input register and hands it to the write stage of the stripe buffer, which
writes the 32 bytes into the four macros of the fill bank (macro pair k holds bytes 8k to 8k+7). A buffer word address is
position x 8 + offset, where the position is the arrival order of the strip in the group. A descriptor table per bank keeps the
strip index of each position, and the group's slot, row count and operation, all taken from its first beat.

When a bank is full the read sequencer reads it offset by offset, one word per cycle, and fetches the coefficient word
slot x 32 + strip index one cycle ahead from the coefficient macro. The lane array expands each coefficient byte into its 8x8
bit matrix, multiplies every lane's data byte by it and accumulates the product. On the last strip of an offset the finished sums
move into the hold registers. The hold registers of one bit form a chain from row 7 in the west to row 0 in the east, so each
output beat shifts the chain by one row and no eight-way select is needed. The output unit passes the chain through a queue of
five entries to the east port register.

The decode builder takes the coefficient macro over for the length of a build. The ring node and its register file run on
ring_clk, and every datapath value that the ring reaches (slot table, code geometry, coefficient words, decode builds) is
reached by a command across ece_cdc.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - unit
     - module
     - instance
     - main registers
   * - ingest
     - ece_ingest
     - u_ingest
     - input register in_q (268 bits, loads every cycle, qualified by a valid bit), two skid entries (each with the beat's
       geometry check and the row count, slot validity and command state of its group's slot), strip and beat counters, TUSER
       checks
   * - stripe buffer
     - ece_stripe_buffer
     - u_stripe_buffer
     - per pair wdata_q, addr_a_q, addr_b_q, enable and write registers, capture_a_q and capture_b_q, and a descriptor
       table of 32 positions per bank
   * - read sequencer
     - ece_read_sequencer
     - u_read_sequencer
     - position and offset counters, throttle state, read flags (valid, first, last, bank, offset, rows, error)
   * - coefficient memory
     - ece_coef_memory
     - u_coef_memory
     - coef_capture_q, service_capture_q, slot table (valid, rows), code geometry, command executor
   * - lane array
     - ece_lane_array, ece_lane, ece_gf_mac
     - u_lane_array
     - coef_byte_q per row, copy_q per row and group of eight lanes, data_q per lane, acc_q and hold_q per lane and row,
       control replicas per group
   * - coefficient expansion
     - ece_gf_expand
     - inside u_lane_array
     - none, logic between coef_byte_q and copy_q
   * - output
     - ece_output
     - u_output
     - chain bookkeeping, queue_q[0] to queue_q[4], port_data_q, port_user_q, port_valid_q, port_last_q
   * - decode builder
     - ece_decode_builder
     - u_decode_builder
     - working word, pivot rows, failure classification, step counter
   * - ring node
     - ece_ring_node
     - u_ring_node
     - ring register file, ring stage
   * - crossing
     - ece_cdc
     - u_cdc
     - command and answer payloads, request and acknowledge, synchronized reset levels
   * - wrappers
     - ece_sram_256x64, ece_clock_gate, ece_sync, ece_reset_sync
     - u_core_reset_sync, u_core_reset_sync_mem, u_ring_reset_sync
     - the only modules that instantiate kit cells

In ece_stripe_buffer the macros are g_pair[p].u_sram_a and g_pair[p].u_sram_b (p = 0 to 3), and in ece_coef_memory the macro is
u_sram, each with u_macro inside. The floorplan and placement scripts find every macro and lane register by these names.

Pipeline
--------

Edges are counted from the one at which a buffer macro samples the address of the last read of an offset (edge L in the
interface specification).

==== ============================================================= ====================================================
edge data path                                                     coefficient path
==== ============================================================= ====================================================
-2   sequencer state from which the read is decided
-1   channel address register loads                                coefficient macro samples slot x 32 + strip
0    buffer macro samples position x 8 + offset                    coef_capture_q beside the coefficient macro pins
1    capture_a_q and capture_b_q beside the DOUT pins               coef_byte_q at the centre of accumulator column r
2    bank select into data_q                                       expanded matrix into copy_q, one per eight lanes
3    acc_q accumulates, on the last strip hold_q loads
4    hold row 0 into port_data_q
==== ============================================================= ====================================================

coef_capture_q loads only after a datapath coefficient read and holds otherwise, so a read that is held back still finds its
coefficient. The first result beat of an offset is in the east port register four edges after its last read, against the bound
of nine. The five spare cycles are margin for the placed design and must not be spent on new stages.

Read schedule and throttle
--------------------------

A group of n strips is read in offset-major order, read i = o x n + p, one read per cycle. Its first read is sampled three edges
after the acceptance of its last beat, or one edge after the last read of the group before it, whichever is later. A bank is
free for the next group from the edge after its last read, so equal groups swap banks without a gap.

Let E be the edge at which the last read of an offset is sampled and E' the same edge of the offset before it. The read is
decided from the registered state after E-2, and its rows enter the hold chain at E+3. The hold chain shifts and the queue is
written on registered state only, and m_axis_tready acts only on the east port register and the queue read pointer. Since
m_axis_tready can fall at any edge after the decision, the sequencer can count only on the queue entries that are already free.
The earlier offset's k' rows enter the chain at E'+3 and, while the output flows, leave one per edge from E'+4. After E-2 there
are therefore k' - (E - E' - 5) of them left, and these must fit in the queue. Five shift edges (E-1 to E+3) separate the decision
from the load, so a queue of five entries takes every row that can be left, and E - E' >= k' is enough. A sixth entry would
gain nothing, since no more than five rows can leave the chain before the load. The coefficient of the last read does not move
the decision earlier: it is fetched with the read before it and coef_capture_q holds it while the last read waits. The sequencer
applies the same gap for every row count, which keeps the schedule one rule at the ports. The last read of an offset is issued
only when

1. the rows owed to the chain plus the queue occupancy are at most five, and
2. at least k' edges have passed since the last read of the offset before it (across a group boundary too).

With m_axis_tready high the second condition alone binds. Unthrottled last reads are n edges apart, so a group takes
8 x max(n, k) read cycles, and ingest runs at one beat per cycle for every n >= k. The first design had four entries and a gap
of k'+1, which left an 8 + 8 encode at 8/9 beat per cycle (Design review of ec_engine, DR-15 and DR-25).

=============================== ===== ===== ================== =====================
group                           n     k     read cycles        ingest beats per cycle
=============================== ===== ===== ================== =====================
24 + 8 encode (workload)        24    8     192                1
delta update of one strip       10    8     80                 1
rebuild of 8 from 24 survivors  24    8     192                1
8 + 8 encode                    8     8     64                 1
=============================== ===== ===== ================== =====================

A ring command that reads or writes the coefficient memory takes one macro cycle and delays the reads by one cycle. A decode
build stops them for the whole build. Back-pressure on m_axis delays a last read only when the queue could otherwise overflow,
and the datapath behind the sequencer never stalls.

Decode build
------------

ece_decode_builder makes the destination slot a decode slot for a failure mask, from the encode slot, for the current code
geometry. It checks the mask first (no failure, more failures than parities, a strip beyond the code, source equal to
destination) and ends with an error and the slot invalid if any check fails. It then requests the coefficient macro and works on
64-bit words with eight GF(2^8) multipliers that share the pivot row's byte as one operand.

For each failed data strip, in ascending order, the builder reads that strip's word and picks as pivot the lowest row, among
the first f_d surviving parity rows and not yet used, whose byte is nonzero. It inverts the pivot byte from a table and forms the
eight row factors, then sweeps the 32 words of the slot, one read and one write every two cycles, scaling the pivot row and
clearing the others. The first sweep reads from the source slot, so the copy costs no pass of its own. A final pass writes each
output row from its source row, zeroes the words of failed strips and of strips beyond the code, and zeroes the bytes of unused
rows.

======================== ================================
step                     core cycles
======================== ================================
setup, checks, row scan  about 10
macro grant              1 or more
pivot, per failed data   9
sweep, per failed data   69
final pass               69
======================== ================================

A build therefore takes about 80 + 78 f_d cycles for f_d failed data strips, about 700 at eight, against the bound of 4,000.
The answer of DECODE_BUILD carries the measured count, and the decode runs of the testbench print it as
FIGURE decode_build_cycles. A group that names the slot while the build runs waits at ingest, and a group already in a bank that
names it is marked in error, so the build never waits on the output.

Clocks, resets and modes
------------------------

======== ============ ========= ===============================================================
clock    port         period    domain
======== ============ ========= ===============================================================
core     core_clk     6.451 ns  datapath, all nine macros, decode builder, core side of ece_cdc (5.555 ns at 180 MHz)
ring     ring_clk     20.0 ns   ring node, ring side of ece_cdc, asynchronous to core_clk
shift    both ports   40.0 ns   scan shift at 25 MHz
======== ============ ========= ===============================================================

======== ======= ========= ==============================================================
mode     scan_en test_mode use
======== ======= ========= ==============================================================
func     0       0         functional operation
shift    1       1         scan shift, reset synchronizers bypassed, macros disabled
======== ======= ========= ==============================================================

Each domain has its reset behind ece_reset_sync, asserted asynchronously and released after two edges of its own clock. In
test_mode the synchronizers are bypassed so that the reset ports act on the flip-flops directly. The registers that drive macro
address, data, mask and write enable have no reset. A_MEN is cleared by a second core reset (u_core_reset_sync_mem) that is
synchronous on both edges.

Everything that can start a write into the coefficient macro takes that synchronous reset as well: ece_coef_memory, the decode
builder and the core side of ece_cdc, whose two synchronizers from the ring carry no reset. The command path therefore clears at
the same edge as A_MEN, two or three core edges after core_rst_n falls, and the macro input registers never sample a mix of
cleared and uncleared state. An asynchronous clear there would let a reset that falls just before an edge clear some of the
builder's address bits while its write enable and A_MEN still sample 1, which writes a random word, possibly into the encode slot
(Design review of ec_engine, DR-21). The port handshakes (s_axis_tready, m_axis_tvalid) and the rest of the datapath still clear
at once. The stripe buffer macros are left on the immediate reset, because a core reset discards every group in the banks.

The domains meet only in ece_cdc, a four-phase request and acknowledge channel in each direction whose payload is held while the
request is high, and each domain's reset state crosses as a synchronized level. The minimum reset lengths (100 ns for
core_rst_n, 60 ns for ring_rst_n) and the behaviour of each reset alone are given in the interface specification.

Floorplan
---------

Outline
~~~~~~~

The outline is sized so that the macros and the cells fill 62% of the core, with every flop counted as the scan flop
sg13g2_sdfrbpq_1 and about 0.04 mm2 added for clock and hold cells. The cell count is the planned one from the Size section.

======================================================= =============
item                                                    mm2
======================================================= =============
nine macros, 784.48 x 118.78 um each                    0.839
11,130 registers at 63.5 um2 (sg13g2_sdfrbpq_1)         0.707
45,770 other cells at 12.3 um2                          0.563
clock and hold cells                                    0.040
total                                                   2.148
core at 62%                                             3.47
======================================================= =============

The average of 12.3 um2 follows from the lane multipliers, which are nearly nine tenths of the other cells and map onto
two-input AND and XOR gates (9.1 and 14.5 um2) with a multiplexer (18.1 um2) per accumulator and hold bit. At 1.5:1 the rule
gives about 2,280 x 1,520 um before synthesis.

The outline was fixed at RTL freeze by the same rule applied to the synthesized netlist (``make outline``, which leaves out the
4,901 synthesis buffers that placement rebuilds). The cells come to 1.275 mm2 with every flop counted as sg13g2_sdfrbpq_1, the
macros to 0.839 mm2 and the clock and hold allowance to 0.04 mm2, 2.154 mm2 in all, so the core must hold 3.473 mm2. The die is
2,300 x 1,535 um (die_area_um2 3,530,500) with a core of 2,290.08 x 1,519.56 um, which the rule fills to 61.9%. The floorplan
check measures 60.7% at the start without the allowance (``make check_floorplan``).

Macro column
~~~~~~~~~~~~

The eight buffer macros stand in a column 40 um inside the west edge, in four pairs from pair 0 in the north to pair 3 in the
south. In pair k the bank A macro (orientation N, pins facing south) and the bank B macro (FS, pins facing north) face one
channel that feeds lanes 8k to 8k+7. The coefficient macro stands between pairs 1 and 2 with a channel of its own. The macros are
never rotated by 90 degrees, because their supply pins run north-south on Metal4 and must be crossed by Metal5 straps.

A pair channel holds the pair's write data, address and enable registers, both capture registers, the bank select, the pair's
64 bits of both skid entries and room for a delay cell on every macro input. That is about 340 registers with their
multiplexers, clock gates and delay cells, about 28,000 um2 or 62% of the 784.48 x 56.7 um channel, which is why the channel is
15 rows of 3.78 um. The skid entries sit in the channels because the 40 um strip west of the column has room for the input
register only. The strip holds in_q, spread over the height of each pair, and the vertical wiring from the pins to the channel,
since no vertical layer crosses a macro.

========================================= ============================= ===========
part                                      count                         um
========================================= ============================= ===========
macros                                    9 x 118.78                    1,069.02
channels (15 rows)                        5 x 56.7                      283.50
gaps between back-to-back macros          4 x 10                        40.00
column                                                                  1,392.52
========================================= ============================= ===========

With about 24 um at each end for the core inset and the macro halo, the die must be at least 1,440 um tall (3.1 mm2 at 1.5:1).
The die's 1,535 um leaves about 71 um at each end. A smaller outline needs a new floorplan, because the centre band then has no
room for its logic.

Lane array and bands
~~~~~~~~~~~~~~~~~~~~

The lane array fills the area east of the column. Each of the 256 data bits has a bit-slice row, bit 0 in the north and bit 255
in the south, and the 64 slices of pair k lie in the 294 um band of that pair (two macros and their channel). Along a slice,
from west to east, stand data_q, then for rows 7 down to 0 the accumulator and hold register of that row, then the queue entries
and the east port register beside its pin. The five queue entries and the port register take 104 um of each slice row, so the
output column at the east end is 150 um wide. The registers of one output row over all slices form accumulator column r, about
159 um wide. The 64 wires of an expanded matrix run north-south only, inside their own column. The rows between the slice groups
hold the copy registers and the control replicas of each group.

The centre band, about 195 um tall at the height of the coefficient macro and its channel, holds coef_byte_q, the read
sequencer, the output control, the coefficient memory logic and the decode builder. The north band holds the reset
synchronizers and the clock entry. The placer puts the ring node and the crossing between the slice groups of pairs 0 and 1,
beside the control that they serve (``make density_table``, run 30). A slice-placement script places every lane register and copy register at
its site, and a check of its own reports each register's distance from that site and fails at more than two rows. The other
cells are then placed afresh around the fixed registers. An incremental placement would keep the order of the first free
spread, which can leave the logic of an accumulator row several columns from its registers.

Pins
~~~~

The 256 bits of s_axis_tdata are on the west edge, the bits of pair k at the height of that pair's channel, in bit order north
to south. The s_axis control pins (TUSER, TVALID, TLAST, TREADY) are at the centre of the west edge. Each bit of m_axis_tdata is on
the east edge at the height of its slice, and the m_axis control pins are at the centre of the east edge. Clocks, resets, ring
and scan are on the north edge, with core_clk near the middle. The pin script finds every port by name and orders the buses by
bit index.

Timing budgets
--------------

The targets are at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets, 0.2 ns of setup uncertainty and 0.05 ns of hold
uncertainty, and hold is also checked at the fast corner. The kit's fast Liberty for the cells is at 1.32 V and -40 C and for the
SRAM at 1.32 V and -55 C, and the two are paired as the fast corner.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The figures below are read from the kit's slow and fast Liberty of RM_IHPSG13_1P_256x64_c2_bm_bist and of sg13g2_sdfrbpq_1. The
macro entries are taken at a clock slew of 0.192 ns (the slow row nearest the 0.2 ns limit at the macro pins) or 0.112 ns (fast),
a data slew of 0.0616 ns (slow) or 0.0344 ns (fast), and a DOUT load of 0.0100 pF for one flop input and under 30 um of wire. The
flop's clock to Q is taken at 0.0966 ns clock slew and about 0.007 pF, and its setup at the smallest slews. The unshared clock
path between the macro branch and the register branch is taken as about 1.4 ns at slow, so its 5% derate costs 0.07 ns.

====================================================== ========= ========================
read path, macro DOUT to capture register (setup)      slow      source
====================================================== ========= ========================
clock to DOUT                                          5.240     cell_rise of A_DOUT
with 5% derate                                         5.502
capture flop setup                                     0.342     D setup, fall
setup uncertainty                                      0.200
derate on the unshared clock path                      0.070
left for the wire, with no macro advance               0.337
left with the macros clocked 1.0 ns ahead              1.337
====================================================== ========= ========================

The largest A_DOUT entry at or below 0.2 ns of clock slew (5.348 ns at 0.064 pF) would leave 0.22 ns on a balanced tree, so the
read path does not close reliably without the early macro clock. The capture register stands within 30 um of its pin.

====================================================== ========= =========
macro input hold                                       slow      fast
====================================================== ========= =========
A_DIN and A_BM hold                                    1.054     0.408
A_ADDR hold                                            0.970     0.404
A_WEN, A_MEN and A_REN hold                            0.53      0.25
flop clock to Q, early derate                          0.330     0.152
hold uncertainty                                       0.050     0.050
derate on the unshared clock path                      0.070     0.035
A_DIN slack on a balanced tree                         -0.844    -0.341
macro clock advance                                    1.0       about 0.5
A_DIN slack with the advance                           0.156     0.159
====================================================== ========= =========

On a balanced tree every A_DIN and A_ADDR pin misses hold, so the macros are clocked ahead of the registers from a shorter branch
of the tree. The advance shrinks with the tree delays at the fast corner, as does the macro's own hold. Across the target window
of 0.85 to 1.15 ns the A_DIN slack at slow runs from about 0 to 0.31 ns. The tree therefore aims at 1.0 ns, and a delay cell goes
on any A_DIN or A_BM pin that the hold check still finds short. The channels have room for one on every input.

The advance costs the macro inputs setup margin, but the input setup is negative for A_DIN, A_BM and A_ADDR. The worst pins are
A_WEN and A_MEN (0.33 ns setup at slow), which keep about 4.5 ns with the macros 1.0 ns ahead.

Coefficient hop and lane fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

coef_byte_q[r] stands at the centre of accumulator column r, so its input comes from coef_capture_q beside the coefficient macro.
DOUT byte 0 leaves the macro at its west end, and column 0 is at the east end of the slices, so the longest hop is about 2.1 mm.
With repeaters it is planned at about 2.5 ns of 6.45 ns (estimate).

Each data_q bit feeds 64 AND gates along its slice (eight output bits in each of eight columns) through a buffer tree within
fanout 8, which the slice-placement script builds: a driver (sg13g2_buf_8) beside the register feeds one buffer (sg13g2_buf_2)
at the centre of each column's loads (256 drivers and 1,984 such buffers in release 2.0, where some bits have no load in one
column), which repair may not change. Left to repair, each data net
became a chain of up to 14 slew buffers along the slice, which took 1.8 to 3.5 ns. The path through the tree, the AND-XOR product, the accumulating XOR and the first-strip select into acc_q is planned at
about 3.5 ns (estimate). Both paths are register to register and take no part in the nine-cycle bound.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. Every port goes straight to or from a register, except
m_axis_tready. Port registers are within 300 ps of the mean arrival, and that skew comes out of the time left.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - port
     - budget
     - left in the block
     - path
   * - s_axis inputs
     - 2.9 ns
     - 3.01 ns
     - pin to in_q in the west strip
   * - s_axis_tready
     - 2.9 ns
     - 3.35 ns
     - register at the centre of the west edge to its pin
   * - m_axis outputs
     - 2.6 ns
     - 3.65 ns
     - port_data_q and port_user_q beside their pins
   * - m_axis_tready
     - 2.6 ns
     - 3.31 ns
     - buffer tree to the load enable of port_data_q, port_user_q, port_valid_q and port_last_q (about 265 flops) and the
       queue read pointer
   * - ring ports
     - 10 ns
     - 9.5 ns
     - ring stage registers in the north band
   * - other core inputs
     - 2.9 ns
     - 3.01 ns
     - core_rst_n, scan_en and test_mode into their first register or gate

m_axis_tready must not be registered before use, because a registered ready can drop or repeat a beat. Crossings between
core_clk and ring_clk are bounded by set_max_delay of one core period without a hold check, because the handshake keeps the
payload stable. In shift mode every port has 10 ns of 40 ns.

Path classes
~~~~~~~~~~~~

``make path_class_table`` reports the worst setup slack at the slow corner and the worst hold slack at the fast corner of each
class of path, selected by the names of its registers, macro pins and ports, and the number of endpoints of each class that
fail. It reads the placed stage with ideal clocks, the macro lead as an ideal latency and placement estimates, the clock-tree
stage with propagated clocks on placement estimates, and the routed stage with the flow's extraction and each corner's
capacitance. The table gives the layout of release 2.1 (run 27) at 5.555 ns, with no failing endpoint in any class at any
stage, and beside it the routed setup of the same layout at 6.451 ns (``make path_class_table CORE_PERIOD=6.451``), which is
0.896 ns more on every class but the ring ports and scan shift. Bank select is the path from the capture registers and the
group's bank select through the data multiplexer into data_q, which the plan gives no budget of its own. The clock-gate enables
end at the GATE pin of every clock gate, and the ingest FIFO enables are those of the FIFO entries alone (Power).

=================== ============ ============ ============ ============ ============ ==============
class               setup,       setup,       setup,       hold, fast,  setup at     note
                    placed       tree         routed       routed       6.451 ns,
                                                                        routed
=================== ============ ============ ============ ============ ============ ==============
SRAM read           +0.610 ns    +0.466 ns    +0.456 ns    +1.310 ns    +1.352 ns    lead 1.03 ns
bank select         +2.082 ns    +1.772 ns    +1.564 ns    +0.248 ns    +2.460 ns    scripted trees
macro inputs        +2.893 ns    +2.703 ns    +2.644 ns    +0.102 ns    +3.540 ns
coefficient hop     +2.813 ns    +2.636 ns    +2.493 ns    +0.228 ns    +3.389 ns
lane data fanout    +2.090 ns    +1.794 ns    +1.574 ns    +0.477 ns    +2.470 ns
m_axis_tready       +0.394 ns    +0.516 ns    +0.477 ns    +0.158 ns    +1.373 ns
west ports          +1.130 ns    +1.034 ns    +0.984 ns    +0.072 ns    +1.880 ns
east ports          +1.952 ns    +1.764 ns    +1.801 ns    +0.125 ns    +2.697 ns
ring ports          +6.110 ns    +6.110 ns    +5.835 ns    +0.124 ns    +5.835 ns
crossings           +2.421 ns    +2.907 ns    +2.944 ns    no check     +3.840 ns    period bound
reset release       +0.748 ns    +1.238 ns    +1.077 ns    +0.471 ns    +1.973 ns
clock-gate enables  +0.539 ns    +0.485 ns    +0.413 ns    +0.205 ns    +1.309 ns    strip table
ingest FIFO enables +0.668 ns    +0.492 ns    +0.580 ns    +0.600 ns    +1.476 ns    take path
scan shift (shift)  +28.186 ns   +27.937 ns   +27.970 ns   +0.096 ns    +27.970 ns
all paths           +0.195 ns    +0.414 ns    +0.413 ns    +0.072 ns    +1.309 ns    gate enable
=================== ============ ============ ============ ============ ============ ==============

At 6.451 ns the clock-gate enables keep +1.435 ns placed and +1.381 ns after the tree, and the FIFO enables +1.564 and +1.388
ns. The worst routed path of the layout is the enable of a strip table gate, from the FIFO count through take and the
strip write into the entry's gate; the worst placed path runs from the read sequencer's bank register to the coefficient
macro's address register, which the tree and repair then lift to +0.414 ns.

With the lead as an ideal latency, the SRAM read reads at placement about what the tree gives it (+0.610 against +0.466 ns),
and the macro inputs 0.19 ns more than after the tree; without it the placed table read the SRAM read at -0.415 ns on 640
endpoints (run 22). In release 2.0 the worst path after route was logic depth in the decode builder, from operand_q into
mem_wdata_q, which is in no class of the plan. The worst hold path at the fast corner runs from a port: sign-off times a port
budget from the register nearest the mean clock arrival of each corner, while the flow, with both corners in one session, takes
one register for both, so the flow can read these paths more generous than sign-off: by 0.006 ns in release 2.0 (+0.070
against +0.064 ns) and by 0.046 ns in an earlier draw of run 23.

Bank select lost 1.04 ns from placement to route in release 1.0, in three steps of similar size, and a scripted tree on its
true net alone was tried in run 14 and not kept. With trees on both the select and its complement (Long nets) it keeps +1.517
ns routed. The coefficient hop loses 0.1 ns from placement to route on its 2.1 mm wires, and the lane data fanout about 0.5 ns,
at the tree and at extraction. The west and east ports lose 0.1 to 0.5 ns at the tree, because their budgets count from the
mean register arrival and the port registers' own arrival moves with it.

Capacitance at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads the slow corner's wires with 1.12 times the nominal capacitance (Corners), and the flow's estimates and
extraction are nominal. Before each repair the flow therefore gives every standard-cell driver whose load would break its
Liberty limit at that scale a limit of its own, lowered by 0.12 times its wire, and the final stage runs the routed ECO for
any such driver on the scaled extraction (run 17). In release 1.1 this changed the placed repair by five nets and found none
later. The layout is a new draw from there on, and its worst routed setup is 0.104 ns below release 1.0 (+0.803 against
+0.907 ns), which is the setup that the change cost, against 0.26 ns for a flat 12% margin on every net. The worst driver at
the slow corner, read as sign-off reads it, carries 85% of its limit.

The SRAM's Liberty views give the output limit of A_DOUT as 6.4e-14 in a library whose unit is the picofarad, which the flow read
as almost zero (RSZ-9601 on all 576 SRAM outputs) and sign-off reads as 64 fF. ``make macro_libs`` writes run-time copies of the
three views with the limit as 0.064 pF (scripts/macro_liberty.py), which the flow reads and which both sign-off configurations
name under [[macro]], so the flow now repairs the SRAM outputs against the limit that sign-off checks.

Grades
------

The block has two grades on one layout: the specification's 155 MHz (core period 6.451 ns) and a faster grade of 180 MHz
(5.555 ns). Everything but the core period is the same in both, the ports, pins, outline, modes, cycle behaviour and the port
budgets in nanoseconds among them, because the neighbours' delays do not shrink with the clock. A layout closed at 180 MHz
therefore meets 155 MHz too. One SDC serves both grades. constraints/ec_engine.sdc takes the core period from CORE_PERIOD, as a
Tcl or an environment variable, and gives 6.451 ns where it is unset. The one-period bounds of the crossings and of the reset
ports follow it. Every SDC of the block also limits data transitions to 0.75 ns, about 13.5% of the faster period, beside the
0.14 ns of the clock paths.

The make flow closes the layout at 5.555 ns (CORE_PERIOD in the Makefile), so synthesis, placement, the tree, every repair and
the own checks work at 180 MHz. signoff/ec_engine_f180.toml (design_f180.json, with a goal of period_ns at most 5.555) and
signoff/ec_engine.toml (6.451 ns) sign off the same layout against the same locked limits.

The table gives each class's budget at both periods and what the faster grade changed for it. No class missed 5.555 ns in the
baseline (run 22), so the RTL, the read schedule and the pipeline are as at 155 MHz, and no register was moved, duplicated or
added. The changes are in the clock, the buffer trees and the flow's limits.

===================== =========================== =========================== ============================================
class                 at 6.451 ns                 at 5.555 ns                 change for 180 MHz
===================== =========================== =========================== ============================================
SRAM read             1.337 ns for the wire with  0.441 ns for the wire with  trunk repeater and channel leaves halfway to
                      the macros 1.0 ns ahead     the macros 1.0 ns ahead     the pins keep the lead at 1.0 to 1.1 ns
                                                                              without delay cells; ideal lead before the
                                                                              tree (Placement with the lead)
macro inputs          about 4.5 ns setup, +0.16   about 3.6 ns setup, +0.16   none; the hold budget does not depend on the
                      ns hold                     ns hold                     period
bank select           one cycle                   one cycle                   scripted trees on the select and on its
                                                                              complement (Long nets)
coefficient hop       about 2.5 ns of path        about 2.5 ns of path        none
lane data fanout      about 3.5 ns of path        about 3.5 ns of path        none; its scripted trees meet 0.75 ns
m_axis_tready         3.31 ns left after 2.6 ns   2.41 ns left after 2.6 ns   none
west ports            3.01 ns left after 2.9 ns   2.11 ns left after 2.9 ns   none
east ports            3.65 ns left after 2.6 ns   2.75 ns left after 2.6 ns   none
ring ports            9.5 ns left after 10 ns     9.5 ns left after 10 ns     none
crossings             set_max_delay of 6.451 ns   set_max_delay of 5.555 ns   the bound follows the period
reset release         one core period             one core period             none
scan shift            40 ns, 10 ns at the ports   40 ns, 10 ns at the ports   none
decode builder,       one cycle                   one cycle                   trees on every long net of many loads (Long
ingest                                                                        nets)
===================== =========================== =========================== ============================================

The SRAM read budget at 5.555 ns is the table of SRAM read and hold less the 0.896 ns by which the period shrinks: 0.441 ns for
the wire with the macros 1.0 ns ahead, 0.291 ns at the low end of the lead window (0.85 ns) and 0.591 ns at its high end. The
window therefore stays as planned, and the tree aims at its upper half. The port figures are those of Ports less 0.896 ns.

Placement with the lead
~~~~~~~~~~~~~~~~~~~~~~~

Before the tree is built the clocks are ideal, and the macros would lose the lead that their own branch gives them. At 5.555
ns the SRAM read then reads about -0.4 ns at placement on every macro output, and the macro inputs 1 ns too good. Until the tree
is built the flow therefore sets the planned lead (1.025 ns, the middle of the tree's target of 0.95 to 1.10 ns) as an ideal
latency on the nine macro clock pins (read_flow_sdc in flow/common.tcl), so that placement and its repair see the budget that
the tree will give. The stages from the tree on read the constraints without it, and the tree builder never sees it. The
path-class table does the same at placement (``CHECK_IDEAL_LEAD=0`` leaves it out). The lead is the slow corner's, so hold into
the macros at the fast corner, where the lead is about 0.42 ns, reads optimistic before the tree and is judged from the tree
stage on.

Long nets
~~~~~~~~~

Repair buffers a net for slew, capacitance and fanout as it finds it, and on a long net with many loads that becomes a chain of
small buffers whose delay grows at every later stage. Where the net's loads and span are known from the floorplan, the slice
placement stage builds the tree instead and keeps it out of repair. Each lane data bit has the tree of Coefficient hop and lane
fanout. The bank select of each slice group, and its complement through one inverter that moves beside the register, each get
a driver (sg13g2_buf_8), a middle buffer (sg13g2_buf_4) for every eight leaves and a leaf (sg13g2_buf_2) at the centre of every
eight loads, in the order of the loads along the channel. Every other signal net of at least 24 loads over at least 400 um
whose driver is a cell gets a tree of the same cells, with the loads grouped by halving the longer side of their box (99
nets: the ingest's head selects over the four channels, the sequencer's flags to every slice group, the decode builder's operand
bytes and the core reset after its bypass multiplexer among them). The scan enable and the tie nets are left out.

Transitions at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every net to the SDC's 0.75 ns at the slow corner with 1.12 times the nominal wire capacitance, and the clock
paths to 0.14 ns. The flow's estimates and extraction are nominal, so the flow sets its own limits under the SDC's by that scale:
0.67 ns for data and 0.13 ns for the clock tree, which the tree builder also aims at. The final stage counts the transitions over
the SDC's limits on the scaled slow extraction and starts its routed ECO on any, as it does for setup, hold and capacitance, and
its report of electrical faults uses the SDC's limits. The scripted trees, which repair does not change, keep their worst load
well under 0.75 ns there: in release 2.0 the lane data trees 0.21 ns, the bank select trees 0.21 ns and the trees on long nets
0.41 ns at the slow corner with the scaled wires, and no data transition is over 0.75 ns.

The platform's RC script gives each via cut 2 ohms, while sign-off extracts with the technology LEF's 20 ohms on Via1 to Via4,
so a long net with many cuts has about twice the resistance at sign-off. Setup hardly moves with it, but the far pins of
such nets lose their transition. After its routed ECO the final stage therefore extracts again with the LEF's cut
resistances, counts the data transitions over 0.75 ns on that slow view, and repairs any by a routed ECO of slew that keeps
setup to the routed margin. In the derivative the bank B enable of pairs 0 to 2, about 1,400 um of wire, is such a net;
the 1.5:1 block has none.

Clock tree
----------

The core clock enters on the north edge near the middle, runs on a trunk to the centre band and is balanced over the lane array
and the channels. The port drives one buffer beside the pin (core_clock_input, sg13g2_buf_16), which feeds the register tree
and the macro branch, so the chip's driver sees one cell input of 16 fF. With both roots on the port net (58 fF of pins) the
SDC's assumed driver, sg13g2_buf_4, gave 0.150 ns at their inputs in sign-off's timer. The nine macro clock pins hang on a shorter branch that leaves the trunk early: an inverter at the clock
entry, a repeater halfway down the millimetre to the coefficient channel, a second inverter at that channel's mouth, one feed
for the two northern channels, one for the two southern ones and one for the coefficient channel, and in each channel a leaf
halfway between its mouth and the clock pins, which drives the two macros of the channel. The ring clock has its own small
tree in the north band. No vertical layer crosses a macro, so a clock net that joined two channels would have to leave one
channel at its east end and enter the other there, a detour that the tree builder's wire estimate does not see. Before the tree
is built, the clock sinks of each channel (capture and write data gates, coefficient memory gates, about 200 a pair channel)
therefore move to a root buffer of their own at the channel's east end (channel_clock_pair0 to pair3 and channel_clock_coef),
which the builder may neither move nor copy, and the builder grows each channel's tree from there. A script of the project measures the first four targets at each corner on the routed design.

=============================================== ============================ ==========================================
target                                          value                        judged by
=============================================== ============================ ==========================================
insertion delay to registers                    at most 2.1 ns at slow       skew script
skew among registers                            at most 150 ps               skew script
macros ahead of the mean register arrival       0.85 to 1.15 ns at slow      skew script
clock slew at the macro clock pins              at most 0.2 ns at slow       skew script
clock slew at every pin of both trees           at most 0.14 ns, every       slew script (``make check_clock_slew``)
                                                corner and mode
clock slew at every clock pin                   at most 150 ps at typical    sign-off timing (clocks)
port registers from the mean arrival            at most 300 ps, every corner sign-off timing (clocks)
fanout of any clock net                         at most 8                    sign-off electrical
=============================================== ============================ ==========================================

The insertion limit was 2.0 ns up to release 2.0 and is 2.1 ns from release 2.1. The clock gates of Power put a gate and a
buffer on 373 more branches (1,005 gates in all), and on the layout of release 2.1 the builder balanced every register at
eleven levels where release 2.0 had nine (1,922 tree buffers against 1,815), for 2.037 ns at slow (run 27). Three trees that stayed under 2.0 ns were tried and cost more than the
50 ps: inverters allowed in the tree (1.849 ns, but 1.3 mW more power and +0.040 ns of hold), a looser tree skew (1.907 ns,
but 146 ps of register skew) and a gate for each of the three far-apart tail bits of a FIFO entry (1.853 ns, but +0.048 ns of
hold). No path class counts from the absolute insertion, since the port budgets count from the mean register arrival and the
macro lead from the same mean. The chip's tree reads the insertion from the hand-off models.

Clock slew
~~~~~~~~~~

The macro clock pins may see at most 0.2 ns, because the SRAM input hold budget above reads the macro tables at that slew. The
limit for the register clock pins follows from the skew budget. The tree builder balances the arrivals at the clock pins by its
own estimate of the slews, but a pin whose routed slew lies above the tree's median also delays the flop's clock to Q, by about
0.44 ns per ns at slow and 0.24 ns per ns at fast (sg13g2_sdfrbpq_1 between 0.1 and 0.17 ns of clock slew), and that acts on a
path like skew that no skew figure shows. Of the 150 ps register skew budget, the builder of run 13 used 60 ps for its own balance
and kept 56 ps for routing, which leaves 34 ps. With the routed median of 0.064 ns at slow (run 13), the register pins may
therefore reach 0.064 + 0.034 / 0.44 = 0.14 ns. The buffers, inverters and clock gates of the tree move their delay by a similar
0.43 ns per ns of input slew (sg13g2_buf_8), so the same figure serves them. The SDC of both modes sets one clock-path limit of
0.14 ns on core_clk and ring_clk (set_max_transition -clock_path), which also covers the macro pins. The tree builder and the
flow's repairs aim at 0.13 ns, so that the limit holds on the slow corner's wider wires (Transitions at the slow corner). ``make check_clock_slew`` reads the slew at every pin of both trees (ports, buffers, inverters, clock gates, register and
macro clock pins) on the extracted final layout at the slow, typical and fast corners in both modes, and fails where one is over
the limit. It runs in OpenROAD, whose timer sign-off uses, on the final DEF and the sign-off run's parasitics. The layout
tool's own timer gives each load on a net its driver's slew, and on run 35's layout it read 0.125 ns at the tree root where
sign-off's timer reads 0.150 ns.

Clock gates (sg13g2_slgcp_1 behind ece_clock_gate) sit on every group of eight accumulator, hold, write data or capture
registers and on the idle register groups of Power, so no gate drives more than the kit's fanout limit of eight. Their test
enable is scan_en.

Power
-----

Power is judged at the slow corner on the sustained workload of the testbench, each grade on its own run of the workload at its
period. Release 2.0 drew 116.7 mW at 180 MHz and 105.0 mW at 155 MHz (run 24). Leakage is under 0.1 mW, so nearly all of it is
the clock and switching, and it falls with every register that is not clocked. The 180 MHz grade has a budget of 102.8 mW, the
figure of release 1.2 at 155 MHz, stated as a goal of its own in signoff/ec_engine_f180.toml. The 155 MHz figure is reported
beside it.

=============== ================ ================ ======================================================
part            180 MHz, run 24  155 MHz, run 24  where it goes
=============== ================ ================ ======================================================
clock           22.5 mW          19.6 mW          tree buffers and clock gates
sequential      55.3 mW          48.9 mW          11,622 flops, about 3,500 of them loading through an
                                                  enable multiplexer and clocked on every edge
combinational   16.8 mW          15.7 mW          logic, repair buffers and the scripted trees
macro           22.2 mW          20.9 mW          nine SRAMs, read once a beat
=============== ================ ================ ======================================================

Clock gates
~~~~~~~~~~~

A register group that loads through one enable and stands idle on most cycles of the workload sits behind a clock gate
(sg13g2_slgcp_1 behind ece_clock_gate, test enable on scan_en), one gate for at most eight registers. The group's enable
multiplexer is gone, so the gate alone holds the register, and the gate's enable is the group's present load condition, which
keeps the function and every port's cycle behaviour. Each gate costs about 3 uW and the buffer that the tree puts behind it
about 3.5 uW when it is open. A register clocked on every edge costs 5 to 7 uW, so a gate of eight pays for itself at
any load rate under about 85%.

=============================== ====== ===== ========================================== =========== ===========
group                           bits   gates enable                                     release 2.0 expected
                                                                                        at 180 MHz  recovery
=============================== ====== ===== ========================================== =========== ===========
output queue entries            1,320  165   shift and the entry's write select         7.2 mW      6.1 mW
ingest FIFO entries             534    68    push and the entry's write pointer         3.7 mW      3.2 mW
strip table entries             320    64    strip write into the entry's bank and      1.9 mW      1.4 mW
                                             position, a gate for each 5-bit entry
decode builder                  230    30    build start, setup, pivot steps and write  1.5 mW      1.3 mW
                                             issue, a gate group for each
coefficient memory command,     144    18    command taken, answer formed or group      0.8 mW      0.7 mW
answer and counters                          done, each with the synchronous reset
crossing payloads, core side    149    19    command capture or reset, answer taken     0.8 mW      0.7 mW
=============================== ====== ===== ========================================== =========== ===========

Each expected figure is the group's power in release 2.0 (run 25) less 6.5 uW for each gate, with the idle register taken at
no cost, 13.4 mW in all. In run 26 the gated groups, their new gates counted, gave 11.3 mW, the buffers of the tree behind the
idle gates 4.5 mW and the logic 0.4 mW, and run 26 gives the loads per cycle in the workload. The ingest FIFO now writes an
entry only on a push, which the ports cannot see because an entry that was never pushed is never read. Before, the free entry was
written whenever the input register held a beat, so one entry loaded on every cycle of a stream and which one flipped after an
odd number of pushes. In the workload no beat is pushed, so both entries stand idle.

A gated register whose D input still changes keeps part of its power, because with its clock held low the master latch is
open. The idle FIFO entries, under the input register that changes on half of the cycles, read 3.9 uW a bit against 7 uW before
the gate, while the queue entries read 0.6 uW, which is why the FIFO gave 1.5 mW and not the 3.2 mW expected.

Left alone:

- The east port data (256 bits) loads whenever m_axis_tready is high or the port is empty, which is almost every cycle, and
  keeps its multiplexer.
- The coefficient copies and coefficient bytes (2,112 bits, 15.5 mW) change on every cycle of a group, and the input register
  of ingest and the lane data load on every cycle.
- The accumulators, hold registers, stripe write data and capture registers had their gates before.
- The macros take about 22 mW at 180 MHz. The read schedule reads a word every beat, and A_MEN is already low between groups.
- The ring domain (368 bits, 0.6 mW) runs at 50 MHz, where a register costs about 1.6 uW, less than a gate and its buffer.
- Registers with several load conditions of their own, such as the slot table, the decode builder's search registers and its
  word pipeline, and the coefficient memory's cycle counter, which counts on every cycle.

Enables
~~~~~~~

A gate's enable is timed as a clock-gating check at the gate's GATE pin at both grades. Each comes from registers through a
short cone, and the path-class table has a class for them (Path classes). The FIFO enable depends on take, which runs through
the FIFO head, the slot's busy flag and the bank state, so it has a class of its own. On the layout of release 2.1 at 5.555 ns
the clock-gate enables keep +0.413 ns routed and the FIFO enables +0.580 ns (run 27), and 0.896 ns more at 6.451 ns.

Tree
~~~~

The tree puts one buffer behind each gate for its eight registers. The gate is the weakest cell on that way, and in release 2.0
single gate groups were the latest registers. They were late at the tree stage already, and extraction moved register groups
by up to 33 ps more against the mean, gate groups among the most, since the gate drives a wire to a buffer placed among its
registers (run 26). After the tree is built each gate therefore moves beside its buffer, which left at most 25 ps of such
movement and took the register skew from 128 to 116 ps on the same placement.

Power grid
----------

The block has one supply pair, VDD and VSS. The macros' VDD and VDDARRAY both join VDD.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - layer
     - direction
     - use
   * - Metal1
     - east-west
     - cell rails (0.44 um) on every row boundary
   * - Metal4
     - north-south
     - macro supply pins only (2.81 um stripes every 11.24 um, VDD near the pin edge, VDDARRAY beyond)
   * - Metal5
     - east-west
     - straps 2 um wide over the core, a VDD and a VSS strap every 20 rows (75.6 um), each centred in a row, and
       over each macro, straps across its VDD band (within 38.8 um of the pin edge) and its VDDARRAY band (from 45.5 um) with
       VSS straps between them
   * - TopMetal1
     - north-south
     - VDD and VSS straps 4 um wide, 10 um apart, a pair every 100 um, which are the block's supply pins
   * - TopMetal2
     -
     - none, the layer is the chip's

Metal1 rails run parallel to the Metal5 straps, so they are tied to the grid by via stacks where the TopMetal1 straps cross them.
A Metal5 strap is centred in a row, between two rails, since a strap over a rail would take every via stack from that rail to
TopMetal1 and leave the rail unconnected. Every crossing of a Metal5 strap with a macro supply stripe of the same net carries a
via array. TopMetal1 has a minimum density of 25% in a 200 um window, which the straps alone do not give (8.2% in run 28), so
that rule is left to the chip's fill like every metal density rule (integration notes, Fill).

The static drop is judged at the slow corner, like the other targets, so the 2% limit of the specification is 21.6 mV on each
rail. The analysis feeds the grid only at the crossings with an assumed chip TopMetal2 grid of one VDD and one VSS strap every
100 um. The drop in the chip grid up to those crossings is the chip's own budget and is stated in the integration notes.

The planned power is about 200 mW (estimate). By the slow Liberty of the macros a read costs 42.1 pJ and a write 53.3 pJ, so the
sustained workload (one bank written, the other bank and the coefficient macro read every cycle) draws about 66 mW in the
macros. The datasheet's typical figure of 72.6 uW/MHz puts nine macros active every cycle at about 100 mW. The first figure
rests on the macro's power tables and the second on a typical-only figure, and the macro's share of the drop rests on its
abstract, which has no internal grid, so all of them are estimates. For the logic, about 80 mW/mm2 in the lane array gives
5.6e-4 mA per um of VDD rail and 22 uA at each stack. With two cuts per via level a stack drops about 1 mV, and the rails and
straps add under 0.1 mV, so the logic is expected at a few mV of the 21.6 mV (estimate, to be measured by the sign-off ir check).

A script of the project holds the current of each grid segment and cut to the technology LEF's DCCURRENTDENSITY. It reads the
cut values per um2 of cut area, the LEF's unit for cut layers and the stricter reading.

=========== ==================== ====================================== ===========================================
layer       DCCURRENTDENSITY     limit on the planned shape             planned worst current (estimate)
=========== ==================== ====================================== ===========================================
Metal1      1 mA/um              0.44 mA per rail                       0.011 mA in a rail segment
Metal4      2 mA/um              5.6 mA per macro stripe                0.3 mA per VDD stripe
Metal5      2 mA/um              4.0 mA per 2 um strap                  under 2 mA
TopMetal1   15 mA/um             60 mA per 4 um strap                   about 4 mA
Via1-Via4   0.4 mA/um2           14 uA per 0.19 um cut                  22 uA per stack level (at least 2 cuts),
                                                                        80 uA per macro crossing (at least 6 cuts)
TopVia1     1.4 mA/um2           0.25 mA per 0.42 um cut                22 uA per stack
=========== ==================== ====================================== ===========================================

Scan
----

Every flop is a scan flop. Flops are swapped after the floorplan and stitched by location after global placement into nine
chains: chains 0 to 7 on core_clk, about 1,350 flops each, and chain 8 on ring_clk, about 340 flops. No chain mixes the domains
and no chain ends on the first stage of a synchronizer. The stitch keeps every net within fanout 8, which matters for the copy
registers, each of which already drives eight lanes. In test_mode the macros are disabled (A_MEN low). A_BIST_EN and the other
BIST inputs are tied low and A_DLY high in every mode. A script of the project simulates a shift through every chain.

Spare cells
-----------

The layout carries spare cells, so that a fault found after tape-out can be mended in metal alone. A typical fix adds or changes
a few gates of control logic, inverts or gates a signal, or adds a register stage, so each cluster holds the cells below, about
1% of the cells of the block in all. The clusters follow the data flow. Most cells and most repeated logic stand in the lanes,
so every lane has a cluster of its own within its slice rows, in accumulator column l mod 8, and a fix that repeats in every
lane finds one cluster per lane. The centre band holds the control (read sequencer, output control, coefficient memory logic,
decode builder, and the ring node and crossing where the placer puts them) and gets a grid of five columns by two lines. The
north band holds the reset synchronizers and the clock entry and gets one line of four. The west column, the strip between the
west edge and the macros that holds the ingest, gets one column of four clusters, so that a fix to the ingest finds spares
beside it. The channels get no cluster of their own, because their room is kept for the capture and write data registers and
for delay cells on the macro inputs, although a west cluster whose rows are full in the strip can spill a few cells into the
west end of a channel.

======================================== ========= ============================================================
cell                                     per       use
                                         cluster
======================================== ========= ============================================================
sg13g2_nand2_1, sg13g2_nor2_1            2 each    general logic
sg13g2_inv_2                             2         inversion, small buffering
sg13g2_and2_1, sg13g2_or2_1              1 each    gating, enables
sg13g2_xor2_1 or sg13g2_xnor2_1          1         GF(2) arithmetic, parity (alternating between clusters)
sg13g2_mux2_1                            1         selects
sg13g2_a21oi_1 or sg13g2_o21ai_1         1         complex gates (alternating between clusters)
sg13g2_buf_2                             1         buffering
sg13g2_sdfrbpq_1                         1         a register stage, clock pin on core_clk
sg13g2_tielo, sg13g2_tiehi               4 and 1   input ties, at most eight inputs each
======================================== ========= ============================================================

A script of the layout (flow/spare_cells.tcl) finds the regions from the macros, the slice rows and the core box, and places
each cluster on free sites nearest its centre, after the scan stitch and before the placed repair. The flop's RESET_B is tied
high and every other input low. The gates and ties are kept out of repair (dont_touch, which an ECO script must clear before it
rewires a spare), while the flops stay free, since the tree builder must drive their clock pins. The spare flops are on no scan
chain, because a chain through them would add scan wiring that a metal fix has to cut. The floorplan and scan checks know the
spares by their prefix (``spare_``), and the list of spares, with type, region and place, is written to reports/spare_cells.rpt.
The 50 clusters hold 900 cells (1.3% of the synthesized cells): 576 in the lanes, 180 in the centre band, 72 in the north band
and 72 in the west column.

Derivative outline
------------------

The derivative hardens the netlist of release 2.1 in a slot of about 1.2:1 that a controller variant gives the engine, with the
same neighbours on the same edges. It is the same level, ec_engine, with the same RTL, clocks, modes, ports, pin order, function
and ID (0xec02), and it is signed off at both grades by signoff/ec_engine_r12_f180.toml and signoff/ec_engine_r12.toml. The
flow is the one of the 1.5:1 block. ``OUTLINE=r12`` chooses the settings in flow/outline_r12.tcl (die, column gaps, slice
pitch, copy and coefficient registers a row, insertion limit), and the default ``OUTLINE=r15`` chooses flow/outline_r15.tcl,
whose values are those of release 2.1. The derivative builds in build/ec_engine_r12, its checks write build/checks_r12, and its
supply feed points are signoff/ec_engine_r12.power.toml. Every stage, check and hand-off script reads the chosen settings and
serves both outlines without a copy.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule of Outline stands: the macros and the cells of the synthesized netlist, every flop counted as sg13g2_sdfrbpq_1, with
0.04 mm2 for clock and hold cells, fill 62% of the core, and the die stays within the locked die_area_um2 of 3,530,500. On
release 2.1's netlist the core must hold 3,464,793 um2. On the rule's grid of 10 um by 5 um no die of exactly 1.2:1 meets both
bounds, so ``make outline OUTLINE=r12`` lists the dies within 1% of 1.2:1 that do and takes the one with the largest core.

============================== ============================ ============================
item                           1.5:1 block                  derivative
============================== ============================ ============================
die                            2,300 x 1,535 um             2,050 x 1,720 um
aspect                         1.50:1                       1.19:1
die area                       3,530,500 um2                3,526,000 um2
core                           2,290.08 x 1,519.56 um       2,040.00 x 1,704.78 um
rows, sites a row              402, 4,771                   451, 4,250
rule's fill, release 2.1       61.7%                        61.8%
============================== ============================ ============================

The rule also admits 2,060 x 1,710 um (1.205:1, a core of 3,471,687 um2) on release 2.1's netlist, since that netlist needs
8,700 um2 less than the one at RTL freeze. The derivative keeps 2,050 x 1,720 um, which has the larger core and three more rows.

Rows of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The lane array east of the column is 1,215.52 um wide against 1,465.60 um, so the eight accumulator columns narrow from 159.45
to 128.19 um. At one row per bit a slice's cells would fill about 84% of a column row. The slices are spread over the taller die
instead, at five rows for four bits: bit 64k + i of pair k stands at row top(k) - floor(5 i / 4), which leaves every fifth row of
a band to the multiplier logic and keeps a column row near the density of the 1.5:1 block. A copy row holds five copy registers
instead of six, 13 rows a group, and the eight coef_byte_q bits of an accumulator row stand four a row on the two middle rows of
the coefficient channel, since eight would take 138 um of a 128 um column.

============================= ======== =========== ==========================================================================
band, south to north          rows     row numbers holds
============================= ======== =========== ==========================================================================
south                         16       0-15        bank B of pair 3 in the column, little logic
slices of pair 3              79       16-94       bits 192 to 255
between pairs 2 and 3         16       95-110      copy registers of group 3 (13 rows)
slices of pair 2              79       111-189     bits 128 to 191
centre                        72       190-261     copies of groups 2 and 1 (13 rows each), 46 rows of control and coef_byte_q
slices of pair 1              79       262-340     bits 64 to 127
between pairs 0 and 1         16       341-356     copy registers of group 0, the ring node and the crossing
slices of pair 0              79       357-435     bits 0 to 63
north                         15       436-450     clock entry, reset synchronizers, ring output registers
============================= ======== =========== ==========================================================================

The slices take 316 rows, the copies 52, the centre's control 46 and the north band 15, 429 of 451 rows. The placer puts the
ring node and the crossing between the slice groups of pairs 0 and 1 in both outlines, next to the centre's control that they
serve, rather than in the north band. The south band holds bank B of pair 3 and almost no logic.

Macro column of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column keeps its order, orientations, 15-row channels and the coefficient macro between pairs 1 and 2, 40 um inside the west
edge. Its pairs move apart so that each channel stands at the middle of its slice band, which makes each pair's two macros and
channel exactly as tall as the band (79 rows). The column's back-to-back gaps are settings in um, rounded up to whole rows from
channel to channel, and the floorplan check holds every channel within a row of its band's middle.

================================= ==================== ==================== ================
part                              rows                 um from south edge   gap to the next
================================= ==================== ==================== ================
pair 3 bank B (FS)                                     68.72-187.50
pair 3 channel                    48-62                189.00-245.70
pair 3 bank A (N)                                      248.40-367.18        59.44 um
pair 2 bank B (FS)                                     426.62-545.40
pair 2 channel                    143-157              548.10-604.80
pair 2 bank A (N)                                      606.30-725.08        49.82 um
coefficient channel               203-217              774.90-831.60
coefficient macro (N)                                  833.10-951.88        46.72 um
pair 1 bank B (FS)                                     998.60-1,117.38
pair 1 channel                    294-308              1,118.88-1,175.58
pair 1 bank A (N)                                      1,178.28-1,297.06    59.44 um
pair 0 bank B (FS)                                     1,356.50-1,475.28
pair 0 channel                    389-403              1,478.04-1,534.74
pair 0 bank A (N)                                      1,536.18-1,654.96
================================= ==================== ==================== ================

The gaps open between macros of the column and are closed to the north and south by macros, so logic placed there would reach
the core only through the gap ends beside the channel mouths, as the coefficient channel did in run 04. Each gap is a hard
placement blockage and holds no logic, and the decode builder, the read sequencer and the coefficient logic stay in the centre
band. The coefficient channel stands in the middle of the centre band's column space, 49.8 um above pair 2 and 46.7 um below
pair 1.

Pins, tree and supply of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same pin script places the same pins by the same rules: each pair's west data bits from 3 tracks below its channel's top at
0.84 um, each east data bit 4 tracks above the foot of its slice row, the control pins at the centre of the west and east edges
(860 um), and clocks, resets, ring and scan on the north edge with core_clk near the middle (x about 1,025 um). The south edge
has no pins.

With the slices spread, the farthest register lies about 2,700 um from the clock pin against about 2,600 um in the 1.5:1 block,
which adds about 0.1 ns to a tree that measured 2.04 ns in release 2.1. The derivative's insertion limit is therefore 2.2 ns,
set in flow/outline_r12.tcl before its first run. Register skew within 150 ps, the SRAM lead of 0.85 to 1.15 ns and clock-path
slew within 0.14 ns stand as in Clock tree. The slices reach 1,720 um north to south, and the tree builder joined clock gates
up to 920 um apart on one net, whose far gates read 0.146 ns at slow in sign-off's timer. No tree wire of the derivative may
therefore run over 400 um (``clock_buffer_distance`` in flow/outline_r12.tcl). The 1.5:1 block's tree meets the slew limit
without that rule, and its trial with the rule left one net partly extracted by sign-off (run 37).

The grid follows the rules of Power grid: Metal5 straps every 20 rows, TopMetal1 pairs every 100 um counted from the column's
east edge, and via arrays over each macro. Its feed points are
generated from its own routed DEF (``make power_sources OUTLINE=r12``), where a TopMetal1 strap crosses an assumed chip TopMetal2
strap of its net every 100 um (VDD at 25 um plus a multiple of 100 um, VSS at 75 um): 350 VDD and 351 VSS points, up to 1,625
and 1,675 um, against 377 and 357 in the 1.5:1 block.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The path classes of Path classes, on the derivative's first floorplan (run 30), at both grades. The hold figures are the same at
both grades, since hold does not depend on the period. No class has a failing endpoint at any stage.

=================== ========= ========= ========= ========= ========= ========= ========= =========
class               5.555 ns  5.555 ns  5.555 ns  6.451 ns  6.451 ns  6.451 ns  hold,     1.5:1
                    placed    tree      routed    placed    tree      routed    routed    routed
=================== ========= ========= ========= ========= ========= ========= ========= =========
SRAM read           +0.610    +0.471    +0.461    +1.506    +1.367    +1.357    +1.289    +0.456
bank select         +2.169    +2.018    +1.513    +3.065    +2.914    +2.409    +0.222    +1.564
macro inputs        +2.957    +2.808    +2.859    +3.853    +3.704    +3.755    +0.110    +2.644
coefficient hop     +2.941    +2.737    +2.576    +3.837    +3.633    +3.472    +0.202    +2.493
lane data fanout    +2.158    +1.931    +1.716    +3.054    +2.827    +2.612    +0.461    +1.574
m_axis_tready       +0.345    +0.440    +0.395    +1.241    +1.336    +1.291    +0.161    +0.477
west ports          +1.202    +0.961    +0.814    +2.098    +1.857    +1.710    +0.075    +0.984
east ports          +2.004    +1.763    +1.757    +2.900    +2.659    +2.653    +0.113    +1.801
ring ports          +6.249    +6.178    +5.821    +6.249    +6.178    +5.821    +0.147    +5.835
crossings           +2.745    +3.295    +3.323    +3.641    +4.191    +4.219    no check  +2.944
reset release       +0.871    +1.676    +1.175    +1.767    +2.572    +2.071    +0.481    +1.077
clock-gate enables  +0.432    +0.491    +0.465    +1.328    +1.387    +1.361    +0.185    +0.413
ingest FIFO enables +0.512    +0.491    +0.579    +1.408    +1.387    +1.475    +0.497    +0.580
scan shift (shift)  +28.346   +27.898   +27.969   +28.346   +27.898   +27.969   +0.090    +27.970
all paths           +0.094    +0.433    +0.306    +0.990    +1.329    +1.202    +0.075    +0.413
=================== ========= ========= ========= ========= ========= ========= ========= =========

Slack is in ns at the slow corner (setup) and the fast corner (hold). The last column is the routed setup of release 2.1 at
5.555 ns. The classes that cross the die keep their slack within 0.2 ns of release 2.1, and the coefficient hop gains
0.08 ns. The worst routed path is logic depth in the decode
builder (operand_q into mem_wdata_q), as in release 2.0. The paths that follow the spread of the pairs lose most: the ingest's
FIFO count to the address registers of pairs 0 and 3, 1,290 um apart against 1,120 um (+0.375 ns), and the west ports (0.17
ns less than in release 2.1). The worst placed path, from the coefficient memory's grant into its macro address, is lifted by
the tree and repair as in release 2.1.

The derivative differs from the 1.5:1 block in these settings, all in flow/outline_r12.tcl but the build folder.

================================= ============================== ==============================================================
setting                           1.5:1 block                    derivative, and why
================================= ============================== ==============================================================
die                               2,300 x 1,535 um               2,050 x 1,720 um, the slot of the controller variant
column gaps                       10 um each                     46.7 to 59.4 um, so that each channel stands at the middle of
                                                                 its slice band
slice pitch                       one row a bit                  five rows for four bits, to keep a column row's density in
                                                                 the narrower columns
copy registers a row              6                              5, for the same reason
coef_byte_q a row                 8 on one row                   4 on each of two rows, since eight do not fit a column
insertion limit                   2.1 ns                         2.2 ns, from the longer tree (DO-4)
feed points                       signoff/ec_engine.power.toml   signoff/ec_engine_r12.power.toml, from the derivative's DEF
build folder                      build/ec_engine                build/ec_engine_r12
================================= ============================== ==============================================================

Sign-off
--------

The block is one flat level, so its sign-off timing is already flat timing and no separate flat run is needed.
``make signoff`` rebuilds the layout from a clean checkout and checks it with both grades' configurations,
signoff/ec_engine_f180.toml at 5.555 ns and signoff/ec_engine.toml at 6.451 ns (Grades). Both hold the layout to the locked
limits, in the modes func and shift, at the slow and fast corners with extracted parasitics. Scripts of the project cover what
the command does not measure: utilization, skew, insertion delay and macro advance, slice placement, current density, the scan
shift simulation, the four-state check that no control output is unknown after reset, and a gate-level reset race
(``make reset_race``) in which a random half of each reset's flip-flops sees the reset just after an edge and the rest just
before it, while the coefficient memory is written or a command or answer crosses.

The bench names its runs by plusargs. ``+test=workload`` sustains back-to-back 24 + 8 encode groups and prints
FIGURE sustained_beats_per_cycle. The encode, delta and rebuild runs print FIGURE offset_latency_cycles, the largest latency seen
at the ports from the last read of an offset to its first result beat, and the decode runs print FIGURE decode_build_cycles. An
assertion in the RTL checks the nine-edge bound on the internal events in every run.

The sign-off command runs the bench in Verilator on the RTL and, as its gate simulation, on the synthesized and the final
netlist. The bench drives every input of the block from processes of its top module and never through the virtual interface
that its classes write, because Verilator does not always evaluate the logic that reads such a member again (tb/README.rst,
Input drive, and run 16). ``make netlist_bench`` also runs all twelve runs on the final netlist in the four-state simulator.

Integration views
-----------------

Release 2.3 adds two views to each outline's hand-off, from the released layouts without a change: an LVS netlist and
timing models of the shift mode. It also shows, in a trial, that a chip's router, antenna check and timer read every view as
intended.

- The LVS netlist (``ec_engine.cdl``) is the final netlist as one subcircuit with VDD, VSS and every signal port and an
  instance for every cell with devices, the spares, tie and decap cells and SRAMs among them, without the fill cells. It
  names the kit's cell and SRAM netlists and holds none of their text. The kit's KLayout deck checks the hand-off GDS against
  it in deep mode, in a target of its own that runs after the sign-off runs. The deck has no black box, so the SRAMs are
  extracted to their transistors. Because the kit's SRAM layout and SRAM netlist disagree in that deck, a second target runs
  the same deck with the SRAMs blanked on both sides, which compares every cell, every net and the macros' pins.
- The shift models are written at each corner from a copy of the shift constraints that keeps test_mode at 1 and leaves
  scan_en free, since the func models hold scan_en at 0 and the shift constraints at 1. They time scan_en against both
  clocks, which it reaches through every scan flip-flop and every clock gate's test enable.
- The abstract already gives each input its gate area and the largest cumulative ratios of the block's own wiring. The kit's
  metal antenna rules are cumulative, so the integration notes give each edge's worst internal ratio as the margin that the
  chip's wiring must leave, and the read-back requires the ratios on every input.
- The trial places the abstract as a hard macro in a probe with 100 um of margin and a top pin opposite every signal pin,
  and routes it. One input without a diode takes a long top wire: the router's antenna check must report it with the
  abstract's data and miss it without, the repair must clear it, and the kit's antenna deck must pass on the merged GDS, the
  block's wiring counted. The probe is timed flat from the hand-off netlist and SPEF and again with the models, under the
  hand-off SDC's budgets by edge and direction, counted from the clock at the block's pin plus the notes' mean register
  arrival, at slow and fast and at both core periods. The flat run must meet every budget, and the model run is compared
  with it edge by edge.

The views, their read-back and the trial come from the same scripts for both outlines and run in ``make handoff``, which
``make signoff`` starts beside the sign-off runs. CI writes and reads back the abstract's antenna data and the shift models
of both outlines.

RTL freeze
----------

The RTL was frozen at commit 2cd9fca, after the bench, coverage, mutants, equivalence and the first full sign-off run had been
run on it, and the outline of the frozen design is 2,300 x 1,535 um (Floorplan). The second review then found two faults of the
design itself, a reset race into the coefficient macro (DR-21) and the queue one entry short for n = k (DR-25). Both were fixed
in the RTL (commits b65edd2 and 24af7f0, the last to change rtl/) and the block rebuilt by make on the same outline, since a
fault at the cause is mended in the source, not patched over a routed database. They added about 1,600 cells. A later change
of function is made as an ECO on the routed database, with its own sign-off configuration.

ECO
---

The final stage of the flow (flow/final.tcl) is the timing ECO on the routed database. It extracts the routed layout with the
kit's rules and times it at the slow and fast corners, each with its own capacitance. Where setup or hold slack is negative, a
driver breaks its capacitance limit at the slow corner's scale (Capacitance at the slow corner), or a transition breaks the
SDC's limit there (Transitions at the slow corner), it repairs on the extracted
parasitics (resizing, buffering and hold buffers), routes only the touched nets again, extracts again and
undoes any round that makes timing worse. It aims at 0.4 ns of setup, the slack that the slow corner's wider capacitance takes
from the nominal extraction, and at 0.05 ns of hold. It then checks placement, antennas, wiring and the router's rules and writes
the final database, DEF and netlist. When the routed layout already meets timing, the ECO changes nothing, and the routed
database goes to GDS as it is. The stage logs which case applied (``routed: setup ..., hold ..., N capacitance and N slew
faults at the slow corner`` in logs/final.log, and the same after an ECO).

Functional ECO
~~~~~~~~~~~~~~

A change of function after a release is made by spare cells and metal only on the released routed database, so that every base
layer keeps its masks. Release 1.2 was such a change (DR-32) on the layout of release 1.1. Its patch was derived by simulating
the release's final netlist against the netlist synthesized from the changed RTL, and the register next states that differed
(the 16 bits of u_coef_memory.failed_q and two bits of u_ring_node.out_data_q) were rebuilt from 19 spare cells by a script on
the routed database, which then routed the touched nets, extracted and timed the result and stopped if any cell was added,
removed, moved or resized. Its own sign-off configuration held ports, pins, outline, placement, base layers, clock tree and
netlist in a [frozen] table against release 1.1's DEF, and the changed masks were listed by comparing the two GDS layer by layer.
Those scripts and that configuration stand at the release's commit, d632b44, whose ``make signoff`` rebuilds release 1.1 from its
own commit, applies the ECO and signs it off. Release 2.0 is a new layout of the same RTL, not an ECO, so every mask changes.

Size
----

The planned figures count the registers of the units above and estimate their gates. The requirements estimate 92,000 cells.
The lane count stays at 32, the maximum, and the design is neither padded nor cut to reach an estimate. The synthesized figures
come from ``make count`` at commit 170b396, a synthesis at the slow corner that keeps each unit as a module. After the second
review's fixes the flat synthesis of the flow (``make synth``) gives 71,887 cells and 11,622 registers, and the final netlist
holds 66,800 cells after buffers and ties are set aside (sign-off size check, run 13). The planned size is therefore about 72,000
cells, not 92,000: every unit is at full size, and the lanes are at their maximum. The table below is the count of commit 170b396.

==================== ============== ================== ================== ====================
unit                 planned cells  planned registers  synthesized cells  synthesized registers
==================== ============== ================== ================== ====================
ingest               1,600          850                3,185              827
stripe buffer        2,100          1,210              2,618              1,204
read sequencer       500            100                543                64
coefficient memory   1,000          400                1,490              421
lane array           46,700         6,500              50,555             6,564
output               2,100          1,360              5,751              1,346
decode builder       2,000          300                4,806              385
ring node            650            250                967                215
crossing             250            160                960                320
top and resets       0              0                  58                 6
total                56,900         11,130             70,933             11,352
==================== ============== ================== ================== ====================

The planned lane array figure included about 2,300 buffers for the data fanout trees.
