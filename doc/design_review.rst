Design review of ec_engine
==========================

The plan was reviewed before design work by readers who had only the requirements and the plan. Concrete cases were worked
through it (traffic, limits and errors, resets and mode changes, area and pin counts, timing and power budgets), and each fault
was reported with a case that fails. The table keeps every finding, the fix now in the plan and the specification, and the
testbench run (``+test=NAME``) or the flow and sign-off check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - With m_axis_tready registered before use, ready high, low and high over three cycles made the scheduler receive b0, b2, b2
       (or b0, b2, b1).
     - serious
     - m_axis_tready drives the load enable of the east port register and the queue read pointer directly through a buffer
       tree (3.3 ns after its 2.6 ns budget). The hold chain and the queue writes use registered state only.
     - ``+test=backpressure``, sign-off setup at slow on m_axis_tready to its loads
   * - DR-02
     - A core reset cleared the slot table while ring copies still read valid with eight rows, ring writes during a core reset
       were dropped yet read back as written, and after a ring reset a stale answer was taken for a newer read.
     - serious
     - Datapath state lives only in the core domain and the ring reaches it by commands. Each domain's reset state crosses as a
       synchronized level. A core reset aborts the command in flight and the ring refuses core commands until the core is out
       of reset. Answers carry their command's tag.
     - ``+test=reset``, ``+test=reset_phase``, ``+test=ring``
   * - DR-03
     - A decode build for slot 5 started during a rebuild group on slot 5, so the rest of the group used the new matrix and a
       new row count (27 beats for 24) with no error raised.
     - serious
     - A group latches slot, row count and operation at its first beat. A build or coefficient write to the slot of a group in
       either bank sets that group's error bit, and new groups on that slot wait at ingest until the command ends. A first beat
       that waits at ingest for a bank takes the slot state and the geometry check at the edge that accepts it, and a build or
       coefficient write that the core takes after that edge sets its group's error bit.
     - ``+test=collision``, with m_axis_tready held low and the build time checked; the held-first-beat bench
       (tests/held_beat) for SLOT_WRITE, GEOMETRY_WRITE, COEF_WRITE and DECODE_BUILD sent while a first beat waits
   * - DR-04
     - core_rst_n asserted 0.5 ns after the edge of a coefficient write reset the address and data inside the macro's sampling
       window, so a random word of the encode slot could be overwritten.
     - moderate
     - The registers that drive macro address, data, mask and write enable have no reset. A_MEN is cleared by a reset that is
       synchronous on both edges.
     - ``+test=reset_phase`` (a core reset in each cycle of a coefficient write, whole slot read back)
   * - DR-05
     - Eight row-count writes sent back to back over the one-deep command channel got about three across, and the rest were lost
       without notice.
     - moderate
     - Every ring frame carries a status set by the addressed node (accepted, busy, error). A busy command is sent again by the
       controller.
     - ``+test=ring``
   * - DR-06
     - A failure mask of zero gave a slot of zero rows, so a rebuild group sent no beat and no TLAST.
     - moderate
     - A mask with no failure, more failures than parities or a strip beyond the code ends the build with an error and leaves the
       slot invalid. A group on an invalid slot gives one row with the error bit.
     - ``+test=decode``, ``+test=malformed``
   * - DR-07
     - With a single skid entry behind the hold chain a one-strip delta update (n = 10, k = 8) ran at 0.91 beat per cycle.
     - moderate
     - A queue of four entries between the hold chain and the east port register.
     - ``+test=workload``, ``+test=delta``
   * - DR-08
     - The latency from the last buffer read cannot be seen at the ports, so a testbench could only time offset 7 from TLAST or
       model the schedule silently.
     - moderate
     - The specification gives the read schedule in port terms. Latency runs keep the ring quiet and check each first result beat
       at its exact cycle, and an RTL assertion checks the nine-edge bound.
     - ``+test=encode``, ``+test=delta``, ``+test=rebuild``
   * - DR-09
     - Sizing the outline from the netlist before the scan swap leaves out 14.5 um2 per flop (0.16 mm2 over about 11,000 flops),
       so placement would start at 67% instead of 62%.
     - serious
     - The outline is sized with every flop counted as sg13g2_sdfrbpq_1 and about 0.04 mm2 of clock and hold cells, at 62% of the
       core. At RTL freeze the rule gives 2,300 x 1,535 um (``make outline``).
     - placed utilization check
   * - DR-10
     - Moving the coefficient macro to the north band when the die falls under 1,400 um left a centre band of 55 um for 0.23 mm2
       of logic.
     - moderate
     - The fallback is dropped. The 1,393 um column needs a die at least 1,440 um tall, otherwise a new floorplan.
     - floorplan check (macro column and die height)
   * - DR-11
     - With the macros clocked only 300 ps ahead, every A_DIN and A_ADDR pin missed hold, by up to 0.44 ns.
     - moderate
     - The macros are clocked about 1.0 ns ahead at slow (about 0.5 ns at fast) from a shorter branch, and the channels have room
       for a delay cell on every macro input.
     - skew script (macro clock advance at each corner), sign-off hold at slow and fast
   * - DR-12
     - The read path from A_DOUT kept about 0.23 ns after derate on the unshared clock path, so the early macro clock is needed,
       not a bonus.
     - moderate
     - The budget is redone at the derated clock to DOUT. Macros 0.85 to 1.15 ns ahead of the registers and a clock slew of
       at most 0.2 ns at the macro pins are clock-tree targets.
     - skew script, sign-off setup at slow on the capture registers
   * - DR-13
     - A copy register drives eight lanes, so the scan chain made nine loads, and one clock gate per 64-bit register drove 64
       clock pins. Both exceed the kit's fanout of 8.
     - moderate
     - One clock gate per eight registers everywhere, and a scan stitch that keeps every net within fanout 8.
     - sign-off electrical (fanout)
   * - DR-14
     - The 2% IR-drop limit was taken of 1.2 V (24 mV), although the targets are at the slow corner.
     - moderate
     - The drop is judged at the slow corner, 21.6 mV. The chip's TopMetal2 grid keeps its own budget, stated in the integration
       notes.
     - sign-off ir, at the slow corner with sources at the assumed TopMetal2 crossings
   * - DR-15
     - An 8 + 8 encode (n = k = 8) runs at 8/9 beat per cycle, not the one beat claimed for n >= k, because the last read is
       decided two edges before the macro samples it and its rows load three edges after, so five shift edges must fit in four
       free queue entries.
     - moderate
     - First none, with full rate stated for n >= k+1 only. Fixed since by a fifth queue entry (DR-25).
     - ``+test=workload``, ``+test=delta``, ``+test=encode``

Also checked and found sound: the address maps, the delta update by linearity with unit words for the parities, the decode
arithmetic with lost parity rows, the alignment of data and coefficient at edge 2, the gapless bank swap of 24 + 8 groups, the
four-edge latency, the pin counts per edge, routing capacity across the lane array, scan per domain and the macros disabled in
test mode.

Findings after the review
-------------------------

Working the plan's budgets against the kit data, and the first layouts, showed five more faults. They change figures or the
layout, not the architecture, and each has its run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-16
     - At the 0.85 ns lower edge of the macro lead window, A_DIN hold at the slow corner has about 0 ns of slack after derate.
     - moderate
     - The clock-tree stage aims the lead at 0.95 to 1.10 ns, inside the plan's window of 0.85 to 1.15 ns that the clock
       check holds. Delay cells on the macro inputs stay the fallback.
     - ``make check_clock`` (1.029 to 1.102 ns at slow), sign-off hold at slow and fast
   * - DR-17
     - The 40 um strip west of the column cannot hold the input register and both skid entries (804 scan flops, about
       51,000 um2 against 55,000 um2 gross).
     - moderate
     - Each pair's 64 bits of the skid entries stand in that pair's channel, which comes to about 62% full.
     - placed utilization check, sign-off placement
   * - DR-18
     - Metal5 straps laid along the Metal1 rails take every via stack of the rails under them, so the grid tool left rails
       unconnected.
     - serious
     - The Metal5 straps stand centred in a row, every 20 rows (75.6 um), and TopMetal1 straps stand in VDD and VSS pairs.
     - run 01, sign-off grid
   * - DR-19
     - The technology LEF sets a minimum TopMetal1 density of 25% per window, and the block's straps cover about 8%.
     - moderate
     - None in the block: the density is left to the chip's fill, as the integration notes say. The kit's density deck measures
       8.2% on TopMetal1 and 14.6 to 30.5% on Metal1 to Metal5 (run 13).
     - ``make density_report``; the rules stay unmet, open in the README
   * - DR-20
     - The fast corner pairs the cells' Liberty at -40 C with the SRAM's at -55 C, so it is not one temperature.
     - minor
     - None: the kit ships no SRAM view at -40 C. Sign-off times the two together as its fast corner.
     - sign-off corners

Second review
-------------

A second reading of the plan against the requirements worked five more cases through it. Each was checked on the design as it
then stood, with the test named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-21
     - core_rst_n falls just before an edge while the decode builder writes a word. The builder's flip-flops clear at once, so the
       unreset address, data and write-enable registers of the coefficient macro sample a mix of old and cleared bits, while
       A_MEN, cleared only by the synchronized reset two edges later, still samples 1. The macro writes a random word, possibly
       into the encode slot, and the reset does not clear the macro.
     - serious
     - ece_coef_memory, the decode builder and the core side of ece_cdc reset synchronously from the same synchronized reset as
       A_MEN, at the same edge, and the crossing's synchronizers into the core carry no reset. The port handshakes still drop
       at once.
     - ``make reset_race`` (gate level, each flip-flop cleared before or after the edge at random). Before the fix it found
       no fault during the builder's writes, whose address and data registers load an edge ahead, but 10 of 640 trials in a
       ring COEF_WRITE and 5 of 1,280 at the build's answer wrote wrong words, slot 0 included. After it, none.
   * - DR-22
     - ring_rst_n falls while a command request crosses. The synchronizer still delivers the request, and if the payload
       registers cleared with the request the core would execute a zeroed or half-cleared command. A core reset could corrupt an
       answer the same way.
     - serious
     - Already in the design: the payload registers of both channels carry no reset and load only for a new command or answer,
       which neither side issues while a request of its own can still be sampled. A command frame is accepted at most once in
       four ring cycles, and the core captures a request within four core cycles. The core side now resets synchronously
       (DR-21).
     - ``make reset_race`` checks c and d, ``+test=reset_phase`` with resets in 1 and 2 ns steps between clock edges
   * - DR-23
     - A ring reset during a decode build restarts the ring's tags. A coefficient read sent after it carries the build's tag, and
       the build's answer arriving while the read is pending would be taken as the read data.
     - serious
     - Already in the design: the core marks a command that it holds or runs when it sees the ring reset level and drops its
       answer, and a ring reset abandons an answer that is crossing. The minimum ring reset of 60 ns covers the three core
       cycles that the core needs to see it.
     - ``+test=reset_phase`` (ring reset in a build, then a read with the same tag)
   * - DR-24
     - A group names a slot that is invalid, after a failed build or a core reset. The plan says neither whether the group waits
       nor how many beats it gives, and the write scheduler must know both.
     - moderate
     - The specification settles it: the group never waits for validity, and gives exactly eight beats (k = 1), every one with
       the error bit and TLAST on the offset-7 beat. The reference model follows it.
     - ``+test=decode``, ``+test=reset``, ``+test=malformed``, model tests
   * - DR-25
     - With n = k (an 8 + 8 encode) the last read of an offset needs five free queue entries and the queue has four, so an offset
       takes nine cycles and ingest runs at 8/9 beat per cycle.
     - moderate
     - A fifth queue entry with scripted sites, and the last reads of offsets k' edges apart instead of k'+1. Five shift edges
       lie between the decision and the load, so a sixth entry would gain nothing. Every n >= k runs at one beat per cycle.
     - ``+test=encode`` (FIGURE equal_beats_per_cycle, also 5+5, 3+3 and 1+1 codes)

Closure
-------

A reading of the closed layout (run 13) against the plan found four more cases. Each changed the plan or its flow, except
DR-28, whose test showed the design sound.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-26
     - The SRAM input hold budget assumes a clock slew of at most 0.2 ns at the macro pins, but the constraints set no clock-path
       slew limit, so the tree builder aimed at none and the slew check had nothing to judge. A slower tree would pass every
       check and still break the hold budget.
     - moderate
     - A clock-path limit of 0.14 ns on both clocks in the SDC of both modes, derived from the skew budget (Clock slew in the
       plan), which the tree builder aims at. The tree built to it had 205 ps of routed register skew, because its nets joined
       channels round the macros; each channel's clock sinks now hang on a root at the channel's east end.
     - ``make check_clock_slew`` (every tree pin, slow, typical and fast, func and shift, fails over the limit), shown
       failing with a 0.08 ns limit; ``make check_clock``
   * - DR-27
     - Setup slack fell from +0.856 to +0.594 ns and wire grew 13% for 2% more cells, with no cause named, and the worst path
       was the lane data fanout, an xnor2_1 driving 100 fF after a chain of slew buffers.
     - moderate
     - Traced in run 14. The second placement was incremental and kept the spread of the free first one, so a row's multiply
       logic could lie several columns from its registers, and the fifth queue entry overfilled the output column. The logic
       is now placed afresh around the fixed registers, the output column is 150 um wide, and the slice-placement script builds
       the planned fanout-8 tree of each data bit.
     - ``make path_class_table`` (planned classes at placement and after route), runs/14
   * - DR-28
     - The stripe buffer macros stay on the immediate core reset. A reset just before an edge can write a stray beat into a
       bank, and only reasoning said that no later group reads it.
     - moderate
     - None needed. One stray beat is written at the edge after the reset edge in about one trial in four, and every group
       writes each word that it reads before the bank is read.
     - ``make reset_race`` checks f to h (core reset at every edge of bank writes and reads in encode, delta update and rebuild
       traffic, then three refill groups checked beat by beat and word by word)
   * - DR-29
     - The pair of pins of core scan chain 4 fell among the ring pins, 0.48 um from ring_out_data[3] and ring_out_data[5]
       against the north edge's pitch of 6 um.
     - minor
     - The pin script moves a chain's pair that would fall among the central pins to just east of them.
     - ``make check_floorplan`` (pins at least the edge's pitch apart), shown failing on the old layout

Two more faults came to light in release 1.0. Both changed the bench or the flow, not the design.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-30
     - The gate simulation failed the ring run on both netlists (hop count 1 left the node as 1), and the failure was put down
       to the sign-off command. The bench's classes wrote the block's inputs through the virtual interface, which Verilator
       does not always follow with the logic that reads them, so every bench run carried the same exposure.
     - serious
     - Every input is driven by processes of the bench's top module, the resets by nonblocking copies that the bench also
       reads back. Stimulus, checks and FIGURE lines are unchanged.
     - sign-off bench, coverage, mutants and gatesim (24 of 24), ``make netlist_bench``; run 16
   * - DR-31
     - The flow repaired capacitance against nominal wires, while sign-off reads the slow corner at 1.12 times that, so a
       long net could pass every repair and fail the electrical check (306.1 fF against 300 fF in run 14).
     - moderate
     - Each repair lowers the limit of the drivers that the slow corner's scale would break, by the growth of their wire, and
       the final stage runs the routed ECO for any left after extraction.
     - sign-off electrical; the final stage with the scale raised to 1.40 (two drivers over, none after its ECO); run 17

One change to the register map followed release 1.1, made on the released layout by a metal-only ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-32
     - The ENGINE_READ count of groups in error wrapped at 65,536. After 65,536 groups in error it read 0, and a host that
       polls it saw fewer errors than had happened, with nothing to tell it so. The block identifier could not tell a
       fixed part from release 1.1.
     - moderate
     - The count of groups in error stops at 0xffff until the next core reset, and the count of groups completed still
       wraps. ID reads 0xec02. Release 1.2 carries the change by spare cells and metal only.
     - bench run malformed (65,826 groups in error through the ports), ``make revision_mutants``, ``make eco_check`` (at commit d632b44),
       sign-off equiv against the resynthesized RTL; run 19

The 180 MHz grade (release 2.0) was reviewed against the plan, the path-class table at 155 MHz and the grade's targets by a
reader who looked for what would stop it from signing off. Four findings stand.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SG-1
     - A second list of open items in tb/ beside signoff/pending. Sign-off refuses two lists, and the routed check of CI reads
       only signoff/pending, so every landing with a listed negative slack would fail CI.
     - serious
     - signoff/pending stays the only list, and the project keeps no tb/pending. The locked list has the single row ``*``,
       under which any row of the project passes the lock.
     - ``signoff run --only lock`` with a listed setup miss in signoff/pending passes (2 of 2), and with a tb/pending beside
       it stops with "there are two lists of open items"; run 23
   * - SG-2
     - After three failed attempts the grade's release would be withheld, against the rule that hand-off and the release go
       on from the best routed database with the miss listed.
     - serious
     - A miss that three attempts leave stays listed with its best period and cause, release 2.0 is cut from the best layout,
       and the README says which grade is signed off.
     - release record, run 24
   * - SG-3
     - The 0.75 ns data transition limit is judged at the slow corner with 1.12 times the nominal wire capacitance, while the
       flow repaired at nominal and its final ECO started only on setup, hold and capacitance faults, so a net left just under
       0.75 ns would fail sign-off's electrical check.
     - serious
     - The flow repairs slew against 0.67 ns and builds the clock tree to 0.13 ns (under the 0.14 ns clock-path limit). The
       final stage counts data and clock-path slew against the SDC's limits on the scaled slow wires and starts its routed ECO
       on any. The scripted lane-data and bank-select trees keep their worst load under 0.30 ns there. The coefficient
       copies have no scripted tree, and repair sizes their nets.
     - sign-off electrical at slow; the final stage's slew count (0 in run 24); run 23
   * - SG-4
     - Before the tree the macros get no lead, so at 5.555 ns the SRAM read reads about -0.94 ns at placement on all 576
       outputs although it keeps about +0.33 ns routed, and placement's repair chases endpoints that it cannot fix while
       the macro inputs read 1 ns too good.
     - serious
     - Until the tree is built, the flow gives the macro clock pins the planned lead (1.025 ns) as an ideal latency, and the
       path-class table does the same at placement. The stages from the tree on read the constraints without it.
     - path-class table at placement, at the tree and after route; with the lead left out the placed table reads the SRAM
       read at -0.415 ns on 640 endpoints; runs 22 and 23

The power recovery of release 2.1 was reviewed against the plan, the RTL, the records and the per-instance power of release 2.0
at 180 MHz by a reader who looked for what would stop the power target or break what is signed off. It found no fault in
function, latency, scan, resets, the ring crossing or the gating checks, and two in the estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - PR-1
     - The plan priced 3,500 registers at 5.2 uW each, about 18 mW. Recomputed from the power table, the groups that its
       rule gates give about 11 mW: the east port data loads on every cycle, the strip tables have 5-bit entries, several
       decode builder registers load on every cycle or bit by bit, the ring registers run at 50 MHz, and an open gate costs
       about 3 uW and the buffer behind it about 3.5 uW. The target would have rested on an unmeasured saving in the tree.
     - serious
     - The estimate is about 11 mW for the first rule. Each strip table entry gets a gate, and the ingest FIFO is written only
       on a push, which gives about 13 to 15 mW on the register side against the 13.9 mW needed.
     - power split by register group at both grades before (run 25) and after (run 26): the gated groups gave 11.3 mW, the
       tree 4.5 mW and the logic 0.4 mW, 116.73 to 100.34 mW at 180 MHz; release run 28
   * - PR-2
     - The ingest FIFO wrote its free entry whenever the input register held a beat. In a stream with no push, entry 0 loaded
       on every cycle, so its gates would stand open, and only the other entry was idle. Which entry is idle also flips after
       an odd number of pushes.
     - serious
     - An entry is written only on a push. The ports see no change, because an entry that was never pushed is never read.
       The enable then depends on take, so its gating slack is read before the change is kept.
     - power of both FIFO entries in the workload (run 25: 1.90 and 1.76 mW; run 26: 1.04 and 1.03 mW with no gate open,
       their 68 gates 0.14 mW); gating slack of the FIFO enables in the path-class table (run 26: +0.809, +0.514 and
       +0.280 ns placed, after the tree and routed at 5.555 ns); bench 16 of 16 and equivalence with the gated RTL

The derivative outline (plan, Derivative outline) was reviewed before its first run against the plan, the release 2.1 layout
and its records, for faults that would stop the derivative from closing or would disturb the 1.5:1 block.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DO-1
     - The first outline, 2,060 x 1,715 um, is 3,532,900 um2, 2,400 um2 over the locked die_area_um2 of 3,530,500. On the
       rule's grid of 10 um by 5 um no die of exactly 1.2:1 holds both the area limit and the 62% rule with the netlist of RTL
       freeze (3,473,494 um2 of core): 2,060 x 1,710 um leaves the core short.
     - serious
     - The die is 2,050 x 1,720 um (3,526,000 um2, 1.19:1, 451 rows). ``make outline OUTLINE=r12`` lists the dies within 1%
       of 1.2:1 that meet both bounds and takes the largest core. On release 2.1's netlist (3,464,793 um2 of core) 2,060 x
       1,710 um also meets them, and 2,050 x 1,720 um is kept for its larger core.
     - ``make outline OUTLINE=r12`` (run 30, 61.8%); die_area_um2 goal at sign-off (run 31)
   * - DO-2
     - At one row per bit in accumulator columns narrowed from about 159 to 128 um, a slice's cells (about 405 um2 a column)
       would fill about 84% of a column row, against 67% in release 2.1 and a placement density of 0.68. In run 14 a column at
       76% spilled 3,050 cells into its neighbour. Six copy registers would fill 80% of a copy row.
     - serious
     - The slices take five rows for every four bits and a copy row holds five copies. The eight coefficient byte registers
       of an accumulator row stand four a row on two rows, since eight overlapped the next column (first placement of run 30).
     - density table by accumulator column and band at placement and global route, congestion map, slice check (run 30)
   * - DO-3
     - Moving the pairs apart opens gaps of 47 to 60 um in the column, closed by macros to the north and south. Logic
       placed there, such as the decode builder with its 150 um of column height, would reach the core only through the gap
       ends beside the channel mouths, as the coefficient channel did in run 04 (1,091 cells, 726 overfull edges, -0.93 ns).
     - serious
     - Every gap is a hard placement blockage. The decode builder, the read sequencer and the coefficient logic stay in the
       centre band.
     - floorplan check (no logic in the four gaps), congestion map at global route and path-class table (run 30)
   * - DO-4
     - With the slices spread, the farthest register lies about 2,700 um from the clock pin against 2,560 to 2,600 um in
       release 2.1, which adds 0.06 to 0.11 ns to a tree of 2.04 ns, past the plan's 2.1 ns. The remedies of run 27 cost power
       (1.32 of the 1.65 mW margin), skew margin or an RTL change.
     - serious
     - The derivative's insertion limit is 2.2 ns, set in its settings before the first run and stated in the integration
       notes. Skew, lead and clock slew keep their limits.
     - ``make check_clock OUTLINE=r12`` (runs 30 and 31)
   * - DO-5
     - Both outlines would share build/ec_engine, which ``make signoff`` deletes first, and signoff/ec_engine.power.toml, whose
       feed points come from the routed DEF and are included by both 1.5:1 configurations: 93 of its points lie beyond a
       2,050 um die and none above 1,525 um. The floorplan check reads the literal setting lines of settings.tcl, so a switch
       on the outline there would read the last value for both.
     - serious
     - The build folder, the check folder, the [files] paths, the feed-point file and the settings that the checks read are
       keyed by OUTLINE, and the outline's settings stand in a file of their own. The 1.5:1 build still gives release 2.1's
       final DEF.
     - ``make flow`` of the 1.5:1 block against release 2.1's DEF md5 (run 29); sign-off of both outlines (run 31)

The integration views of release 2.3 (plan, Integration views) were reviewed before their first run against the plan, the
project's constraints, hand-off script and integration notes, the kit's LEFs, netlists, LVS and antenna decks, and the
timing-model writer's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - IV-1
     - A trial that set every input to 2.9 ns and every output to 2.6 ns would hold m_axis_tready, an east input, to 2.9 ns
       instead of 2.6 ns and s_axis_tready, a west output, to 2.6 ns instead of 2.9 ns, and so disagree with sign-off by
       0.3 ns on those ports. The notes had no budget table to take the figures from.
     - serious
     - The trial takes each port's budget from the hand-off SDC, by edge and for both directions on it, and the integration
       notes have a table of the budgets by edge and direction.
     - trial timing of both outlines at both periods and corners (``make trial_timing``, runs 32 and 33)
   * - IV-2
     - The timing models have no register clock pins, and a top-level derate does not reach their check arcs, so a budget
       taken from the mean register arrival falls back to the block's clock pin (1.88 ns early at slow), and a comparison
       of model timing with sign-off could lose each input's 5% on the internal path.
     - serious
     - The probe is timed twice under the same constraints, flat from the hand-off netlist and SPEF and with the models,
       referenced to the clock at the block's pin plus the notes' mean register arrival. The flat run must meet every budget,
       the model run is compared with it edge by edge, and the notes give the derate share that the models leave out.
     - trial timing, model against flat, slow and fast, 6.451 and 5.555 ns (runs 32 and 33)
   * - IV-3
     - shift.sdc holds scan_en at 1, so shift models written from it have no arc at scan_en, which reaches all 11,622
       chained flip-flops and 1,005 clock-gate test enables.
     - serious
     - The shift models come from a copy of the shift constraints that keeps test_mode at 1 and leaves scan_en free, under
       their own file names, and the read-back requires setup and hold at scan_en to both clocks.
     - read-back of the shift models in ``make handoff`` and in CI (``make handoff_ci``), seen to fail on a func model
       renamed as a shift model (run 32)
   * - IV-4
     - The kit's KLayout LVS deck has no black box, so the nine SRAMs (about 0.9 million transistors) are extracted flat.
       Run inside ``make signoff`` beside two sign-off runs that already take most of the machine, it could exhaust memory.
     - serious
     - The LVS of the CDL runs in deep mode as a target of its own after the sign-off runs, with its time and peak memory
       recorded once for each outline before it joins ``make signoff``. The notes say what it compares inside the macros.
     - ``make lvs`` of both outlines with time and memory (runs 32 and 33), and ``make lvs_blackbox`` with the SRAMs as
       black boxes (run 34)
   * - IV-5
     - The kit's metal antenna rules are cumulative and its deck sums the whole net, the block's wiring included, while the
       router's antenna check reads only a macro pin's gate and diffusion areas. A west input with 50 um of internal wire
       on a 0.23 um2 gate already stands at a ratio of about 44, so a chip wire that passes the router's check near the
       limit fails the kit's deck on the chip's GDS.
     - serious
     - The abstract's read-back requires the cumulative ratios on every input, the notes give each edge's worst internal
       ratio by layer as the margin that the chip's wiring must leave, and the trial's repaired probe is checked by the kit's
       antenna deck on its merged GDS.
     - antenna read-back in ``make handoff`` and CI, seen to fail on an abstract with one input's statements taken out;
       the kit's antenna deck on the trial's merged GDS (runs 32 and 33)

One more fault came to light on the layouts that followed release 2.3. It changed the clock tree and its check, not the design.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-33
     - The core_clk port drove the register tree's root and the macro trunk inverter (58 fF of pins) from the SDC's assumed
       sg13g2_buf_4, and sign-off's timer read 0.1496 and 0.1489 ns at their inputs, and 0.148 ns at the port, against the
       0.14 ns clock-path limit (run 35's 1.5:1 layout). The slew check ran in the layout tool's timer, which gives each
       load its driver's slew, and read 0.125 ns, so it passed.
     - serious
     - The port drives one sg13g2_buf_16 beside the pin, which feeds both roots. The slew check runs in OpenROAD's timer, as
       sign-off does. In the derivative no tree wire runs over 400 um, because the builder had joined clock gates 920 um
       apart on one net (0.146 ns at the far gates).
     - ``make check_clock_slew``, seen to fail on run 35's layout with the three pins; run 37
