Integration of ec_engine
========================

ec_engine is a flat hard block on IHP SG13G2, 2,300 x 1,535 um with the long side east-west. It takes strip data from the
module-channel staging logic on its west edge and sends results to the flash write scheduler on its east edge. Clocks,
resets, the register ring and scan enter on the north edge, and the south edge has no pins. Signals use Metal1 to Metal5, the
supply pins are TopMetal1 straps, and TopMetal2 is left to the chip. The behaviour at the ports and the ring register map are
specified in the Interface specification of ec_engine. From release 2.2 the same block also comes as a derivative of 2,050 x
1,720 um for a slot of about 1.2:1, described in Derivative outline. Everything before that section is the 1.5:1 block's.

The figures below come from run 28 (runs/28_release_2_1.rst), the release run of release 2.1: ``make signoff`` from a fresh
clone at commit 6ef3818, which builds the layout, runs the whole sign-off at both grades and the project's own checks, and
writes and reads back the hand-off views. Each table names the part of that run that gave the figure. The pins and the supply
straps are those of release 2.0 (run 24): run 28 wrote the same pin order and the same supply pins into the abstract.

Grades
------

Releases 2.0 and 2.1 are closed at a core clock of 180 MHz (5.555 ns) and signed off at 180 MHz and at the specification's 155
MHz (6.451 ns) on the same layout. Only the core period differs between the grades. The port budgets are the same in nanoseconds at
both, so the neighbours on the west and east edges keep their timing whichever grade the chip runs. The hand-off gives the
constraints of each grade, and the timing models, which hold arcs rather than a period, serve both.

========== ================ ============================== ======================================
grade      core_clk period  constraints                    sign-off configuration
========== ================ ============================== ======================================
180 MHz    5.555 ns         ec_engine_f180_func.sdc,       signoff/ec_engine_f180.toml
                            ec_engine_f180_shift.sdc
155 MHz    6.451 ns         ec_engine_func.sdc,            signoff/ec_engine.toml
                            ec_engine_shift.sdc
========== ================ ============================== ======================================

Revisions
---------

The ID register of the ring (address 0x00) gives the revision of the function. Software should read it before it relies on the
ENGINE_READ error count. The grade is a property of the layout and is not in the ID.

======== ======= ======================================================================== =====================================
release  ID      layout                                                                   ENGINE_READ count of groups in error
======== ======= ======================================================================== =====================================
1.0      0xec01  commit a5bb5de, run 15, 155 MHz                                          wraps at 0xffff
1.1      0xec01  commit a35b11b, run 18, 155 MHz                                          wraps at 0xffff
1.2      0xec02  release 1.1 with a metal-only ECO (Metal1 to Metal5, Via1 to Via4)       stops at 0xffff until a core reset
2.0      0xec02  commit dd7cb47, run 24, a new layout closed at 180 MHz                    stops at 0xffff until a core reset
2.1      0xec02  commit b5ef67a, run 28, new layout with clock gates on idle registers     stops at 0xffff until a core reset
2.2      0xec02  commit 571b73e, run 31, 1.5:1 as 2.1, new 2,050 x 1,720 um derivative     stops at 0xffff until a core reset
======== ======= ======================================================================== =====================================

Release 2.0 keeps the outline, the pins and their places, the supply straps and the ports' cycle behaviour of release 1.2,
so a chip floorplan made for release 1.2 takes it. Every mask differs, since it is a new layout, and the timing models are new.
Release 2.1 keeps all of that and the function of release 2.0, and so its ID. It adds clock gates to the register groups that
stand idle on most cycles and is again a new layout, with new masks and timing models.
Release 2.2 keeps the 1.5:1 block of release 2.1 as it is, the same layout, masks and models, and adds the derivative
outline, a new layout of the same netlist and function with its own pins, masks and models.

Pins
----

The hand-off view ``ec_engine_pin_order.tsv`` lists every signal port once, with its edge, its place along the edge, its layer
and its centre. West and east pins are on Metal3 and are counted from north to south, and north pins are on Metal2 and are
counted from west to east. Every pin is 0.2 um wide and 1 um deep.

West edge
~~~~~~~~~

Each group of 64 data bits enters at the height of the channel between the two stripe-buffer macros that store it.

=============================================== ===================== ========== =====================
pins, north to south                            y (um)                pitch      source
=============================================== ===================== ========== =====================
s_axis_tdata[0] to [63]                         1,355.76 to 1,302.84  0.84 um    run 24, pin order
s_axis_tdata[64] to [127]                       1,045.80 to 992.88    0.84 um    run 24, pin order
s_axis_tuser[0] to [9], s_axis_tvalid,          777.42 to 757.26      1.68 um    run 24, pin order
s_axis_tlast, s_axis_tready
s_axis_tdata[128] to [191]                      546.84 to 493.92      0.84 um    run 24, pin order
s_axis_tdata[192] to [255]                      236.88 to 183.96      0.84 um    run 24, pin order
=============================================== ===================== ========== =====================

East edge
~~~~~~~~~

Each bit of m_axis_tdata leaves beside its own bit-slice row, one pin per 3.78 um row.

=============================================== ===================== ========== =====================
pins, north to south                            y (um)                pitch      source
=============================================== ===================== ========== =====================
m_axis_tdata[0] to [63]                         1,449.42 to 1,211.28  3.78 um    run 24, pin order
m_axis_tdata[64] to [127]                       1,139.46 to 901.32    3.78 um    run 24, pin order
m_axis_tuser[0] to [6], m_axis_tvalid,          775.74 to 760.62      1.68 um    run 24, pin order
m_axis_tlast, m_axis_tready
m_axis_tdata[128] to [191]                      640.50 to 402.36      3.78 um    run 24, pin order
m_axis_tdata[192] to [255]                      330.54 to 92.40       3.78 um    run 24, pin order
=============================================== ===================== ========== =====================

North edge
~~~~~~~~~~

The clock, reset, test and ring pins stand together near the middle of the edge on a 6 um pitch. Each core scan chain has its
pair of pins above its own stripe of the block.

=============================================== ===================== =====================
pins, west to east                              x (um)                source
=============================================== ===================== =====================
scan_in[0], scan_out[0]                         175.44, 187.44        run 24, pin order
scan_in[1], scan_out[1]                         457.68, 469.68        run 24, pin order
scan_in[2], scan_out[2]                         740.40, 752.40        run 24, pin order
scan_in[3], scan_out[3]                         1,022.64, 1,034.64    run 24, pin order
scan_en, test_mode, core_rst_n, core_clk,       1,131.84 to 1,167.84  run 24, pin order
ring_clk, ring_rst_n, scan_in[8]
scan_out[8], ring_in_frame                      1,173.84, 1,179.84    run 24, pin order
ring_in_data[0] to [15]                         1,185.84 to 1,275.84  run 24, pin order
ring_out_frame, ring_out_data[0] to [15]        1,281.84 to 1,377.84  run 24, pin order
scan_in[4], scan_out[4]                         1,384.08, 1,396.08    run 24, pin order
scan_in[5], scan_out[5]                         1,587.60, 1,599.60    run 24, pin order
scan_in[6], scan_out[6]                         1,870.32, 1,882.32    run 24, pin order
scan_in[7], scan_out[7]                         2,152.56, 2,164.56    run 24, pin order
=============================================== ===================== =====================

Clocks
------

Both clocks enter on the north edge. They are asynchronous to each other, and every path between them in the block is a
handshake crossing, so the chip needs no phase relation between them.

========== ================ ========================== ================
clock      pin x (um)       func period                shift period
========== ================ ========================== ================
core_clk   1,149.84         5.555 ns or 6.451 ns       40 ns
ring_clk   1,155.84         20.0 ns                    40 ns
========== ================ ========================== ================

core_clk runs from its pin on a trunk to the centre band and is balanced over the lane array and the channels. The nine SRAM
clock pins hang on a shorter branch that leaves the trunk early, so the macros are clocked ahead of the registers. That lead
gives the macro read path its time and the macro inputs their hold.

The Liberty models of the hand-off give the insertion delay from each clock pin as clock tree path arcs, without OCV derate,
the minimum to the earliest clock pin in the block and the maximum to the latest. The table gives the rising edge at an input
slew of 0.0966 ns, one of the models' table points.

========== ================ ================ ================ ================ =====================
corner     core_clk min     core_clk max     ring_clk min     ring_clk max     source
========== ================ ================ ================ ================ =====================
slow       0.716 ns         1.859 ns         0.549 ns         0.557 ns         run 28, models
typ        0.459 ns         1.166 ns         0.361 ns         0.366 ns         run 28, models
fast       0.312 ns         0.775 ns         0.251 ns         0.256 ns         run 28, models
========== ================ ================ ================ ================ =====================

``make check_clock`` measures the tree on the extracted layout with the SDC's driving cell and 5% OCV. The lead is that of the
SRAM clock pins over the mean register arrival.

========== ============ =============== =============== =========== ================= ==========================
corner     clock        mean arrival    latest arrival  skew        SRAM lead         source
========== ============ =============== =============== =========== ================= ==========================
slow       core_clk     1.880 ns        2.037 ns        0.114 ns    1.027 to 1.087 ns run 28, check_clock
slow       ring_clk     0.629 ns        0.665 ns        0.008 ns                      run 28, check_clock
fast       core_clk     0.765 ns        0.828 ns        0.049 ns    0.404 to 0.429 ns run 28, check_clock
fast       ring_clk     0.258 ns        0.272 ns        0.005 ns                      run 28, check_clock
========== ============ =============== =============== =========== ================= ==========================

Clock gates
~~~~~~~~~~~

The core clock reaches 1,005 clock gates (sg13g2_slgcp_1), each in front of at most eight flip-flops: the accumulators,
hold, stripe write data, capture and coefficient registers of release 2.0, and from release 2.1 also the output queue, the
ingest FIFO, the strip tables, the decode builder's parameters, factors and write data, the coefficient memory's command,
answer and counters and the core side of the crossing payloads. In func mode a gate passes the clock only on the cycles on
which its registers load, so the clock power follows the traffic; the figures of Power are those of the sustained workload.
Each gate's test enable is scan_en, so in shift mode every gate is open and every chain shifts on every core_clk edge. The
gating checks lie inside the block and are timed by its sign-off; the timing models give no arc for them.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block, and both clocks must run while either reset
is low. The two resets may be asserted and released in any order, alone or together, at any time relative to the clocks and to
each other. The minimum low times are those of the Interface specification of ec_engine, section Resets.

============ ============================= ===========================================================================
reset        minimum low time              after release
============ ============================= ===========================================================================
core_rst_n   100 ns (16 core_clk cycles)   s_axis_tready and m_axis_tvalid stay low until the third rising edge of
                                           core_clk after core_rst_n rises
ring_rst_n   60 ns (3 ring_clk cycles)     ring_out_data and ring_out_frame stay 0 until the third rising edge of
                                           ring_clk after ring_rst_n rises
============ ============================= ===========================================================================

After a core reset the ring node refuses commands to the core, with status error, until STATUS.CORE_IN_RESET reads 0, so the
controller polls that bit before it sends a core command. A core reset clears the slot table and the code geometry but keeps
the coefficient memory, so the controller writes the slots again, and the geometry where it is not d = 24, m = 8. A ring
reset leaves the core and its traffic alone.

Scan and test mode
------------------

In functional operation scan_en and test_mode are held at 0, and the models of the hand-off assume them at 0. For scan shift
both are 1 and both clocks run at up to 25 MHz. Test mode bypasses the reset synchronizers, so the reset ports act on the
flip-flops directly, and disables the SRAM macros (A_MEN low). Every flip-flop is a scan flip-flop, and each chain holds the
flip-flops of one clock only.

========== ======================== ========== ====================== =====================
chain      scan_in, scan_out        clock      flip-flops             source
========== ======================== ========== ====================== =====================
0 to 7     [0] to [7]               core_clk   1,405 to 1,409 each    run 28, scan chains
8          [8]                      ring_clk   376                    run 28, scan chains
========== ======================== ========== ====================== =====================

Chains 2 and 7 hold 1,406 flip-flops, chain 3 holds 1,409 and the other core chains 1,405, for 11,622 in all with chain 8.
The 50 spare flip-flops are on no chain. The order within each chain is in ``ec_engine_scan_chains.tsv``.

The BIST ports of the nine macros are tied inside the SRAM wrapper, and no block port reaches them, so the chip cannot run the
macros' own BIST.

=================================================================== ===========
macro pins                                                          tied to
=================================================================== ===========
A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN           0
A_BIST_ADDR[7:0], A_BIST_DIN[63:0], A_BIST_BM[63:0]                 0
A_DLY                                                               1
=================================================================== ===========

Power
-----

The block has one supply pair, VDD and VSS, and the SRAM array supply is tied to VDD inside. The supply pins are the block's
TopMetal1 straps, which run north-south.

========== ===================================================== ================================ =====================
net        straps, 4 um wide                                     x of the strap centres (um)      source
========== ===================================================== ================================ =====================
VSS        23 over the full height (6.93 to 1,527.75 um)         62.28 + 100 k, k = 0 to 22       run 24, abstract
VDD        23 over the full height (7.34 to 1,527.34 um)         76.28 + 100 k, k = 0 to 22       run 24, abstract
VDD, VSS   segments beside the macro column, alternating nets    19.70 and 28.82                  run 24, abstract
========== ===================================================== ================================ =====================

The IR-drop figure assumes a chip grid of east-west TopMetal2 straps over the block, with a TopVia2 array at every crossing
with a block strap of the same net. The analysis feeds the block at those crossings (``signoff/ec_engine.power.toml``,
written by ``make power_sources``), so the chip's straps must be at least this dense and every crossing must carry its via
array.

========== ================================================= ============= =====================
net        chip TopMetal2 straps                             feed points   source
========== ================================================= ============= =====================
VDD        y = 25 + 100 k um, k = 0 to 15                    377           power sources
VSS        y = 75 + 100 k um, k = 0 to 14                    357           power sources
========== ================================================= ============= =====================

Where chip TopMetal2 lines wider than 5 um run side by side for more than 50 um, the kit's rule TM2.bR asks for 5 um between
them, and this holds for supply straps too.

The drops of the two levels add. The limit of 2% per rail at the slow corner is 21.6 mV, and the block's share is its own
drop from the feed points to its cells. The chip's grid may therefore drop up to the remainder before the feed points.

========================================= =========================== ===========================================
figure                                    value                       source
========================================= =========================== ===========================================
block drop, VDD, 180 MHz                  2.45 mV (0.23%)             run 28, sign-off ir
block drop, VSS, 180 MHz                  1.49 mV (0.14%)             run 28, sign-off ir
left to the chip grid up to the feeds     19.1 mV                     21.6 mV less the block's worst drop
power, slow corner, func, 180 MHz         101.2 mW (estimate)         run 28, sign-off power
power, slow corner, func, 155 MHz         91.6 mW (estimate)          run 28, sign-off power
supply current, 180 MHz                   about 94 mA per rail        power at 1.08 V
supply current, 155 MHz                   about 85 mA per rail        power at 1.08 V
========================================= =========================== ===========================================

The power comes from the activity of the bench's sustained workload (``+test=workload``, back-to-back 24 + 8 encode groups at
one beat per cycle), simulated on the final netlist at each grade's period with extracted parasitics, glitches not counted. It
is an estimate, because the SRAM power rests on the macro's Liberty tables and its share of the drop on the macro's abstract,
which has no internal grid.

Fill
----

The block carries no metal fill. Its filler cells give Activ and GatPoly their minimum density, and every metal layer is left
to the chip's fill, which must cover the block on Metal1 to TopMetal2. The kit's density deck (the command of
``make density_report``) gives the following on the block's GDS. The fill is given in percentage points of the block's area.

========== ========= ============== ============================= =====================
layer      density   kit's range    fill to the global minimum    source
========== ========= ============== ============================= =====================
Activ      35.3%     35% to 55%     none                          run 28, density report
GatPoly    22.0%     at least 15%   none                          run 28, density report
Metal1     30.5%     35% to 60%     4.5 points                    run 28, density report
Metal2     14.8%     35% to 60%     20.2 points                   run 28, density report
Metal3     20.9%     35% to 60%     14.1 points                   run 28, density report
Metal4     16.1%     35% to 60%     18.9 points                   run 28, density report
Metal5     13.0%     35% to 60%     22.0 points                   run 28, density report
TopMetal1  8.2%      25% to 70%     16.8 points                   run 28, density report
TopMetal2  0%        25% to 70%     25 points                     run 28, density report
========== ========= ============== ============================= =====================

The deck reports the global minimum missed on Metal1 to TopMetal2 (M1.j to M5.j, TM1.c, TM2.c) and the 25% minimum of an
800 x 800 um window missed on Metal2 to Metal5 (M2Fil.h to M5Fil.h).

Hand-off views
--------------

``make handoff`` writes the views into ``build/ec_engine/handoff`` (``build/ec_engine_r12/handoff`` with ``OUTLINE=r12``)
from the final routed database and reads each one back,
and ``make signoff`` does the same from the layout that it signs off. Each timing corner is written in a session of its own
with only that corner's libraries, because a session with several corners gives every model the clock-to-output delay of the
slow corner.

=================================== ==================================================================================
file                                contents
=================================== ==================================================================================
ec_engine.gds                       the final layout merged with the kit's cell and SRAM layouts, top cell ec_engine
ec_engine.lef                       abstract with the outline, 593 signal pins, VDD and VSS on TopMetal1, and Metal1 to
                                    TopMetal1 obstructed over the whole block
ec_engine.v                         final netlist with the clock tree, the scan chains and the spare cells, without fill
                                    cells
ec_engine_slow_1p08V_125C.lib       timing model in func mode at the slow corner (cells at 1.08 V and 125 C)
ec_engine_typ_1p20V_25C.lib         timing model in func mode at the typical corner (1.20 V, 25 C)
ec_engine_fast_1p32V_m40C.lib       timing model in func mode at the fast corner (cells at 1.32 V and -40 C, SRAM at
                                    -55 C)
ec_engine_slow.spef                 final extraction with its capacitance scaled by 1.12 (maximum RC)
ec_engine_typ.spef                  final extraction, capacitance unscaled
ec_engine_fast.spef                 final extraction with its capacitance scaled by 0.88 (minimum RC)
ec_engine_func.sdc                  constraints of func mode at 155 MHz (6.451 ns) as read at the slow corner, with
                                    the port budgets referenced to a register clock pin near the mean clock arrival
ec_engine_shift.sdc                 constraints of shift mode at 155 MHz, written in the same way
ec_engine_f180_func.sdc             constraints of func mode at 180 MHz (5.555 ns), written in the same way
ec_engine_f180_shift.sdc            constraints of shift mode at 180 MHz, written in the same way
ec_engine_pin_order.tsv             every signal port with its edge, order along the edge, layer and centre
ec_engine_scan_chains.tsv           every scan chain with the position and name of each flip-flop
=================================== ==================================================================================

The models are written from a copy of the func constraints without the set_driving_cell line, since the model would
otherwise count that cell on the clock ports into every arc. Their delays carry no OCV derate, so the chip applies its own.
scan_en and test_mode are held at 0 in func mode and therefore have no arcs.

The read-back opens every view in a fresh session and fails, naming the view, where one is missing, empty or unreadable or
where its content is wrong:

- the GDS has the one top cell ec_engine with the die as its bounding box, and places the SRAM
- the abstract has the die's size, every signal pin on the layer of its edge and the supply pins VDD and VSS, and as many
  signal pins as the netlist has ports
- each model reads, holds the cell ec_engine with the abstract's ports, has a setup arc at every input and a clock-to-output
  arc at every output, and a probe design that instantiates it times m_axis_tdata[0] faster at the fast corner than at the
  slow one
- each SPEF reads against the netlist with one net for each net of the netlist and every driver annotated, and the ratios of
  the capacitance units match the corners
- the netlist links with the kit's cells and nine SRAM macros, and every cell has a Liberty model
- the four SDC files read against the netlist without a warning, every pin, port and clock that they name is found, and
  each gives its grade's core period (func) or one-period bounds of the crossings and resets (shift)
- the pin order lists every port once, on the edge and in the order of the abstract
- the scan chains are the nine chains, each numbered from 1, and name every scan flip-flop of the netlist once, the spare
  flip-flops aside
- each SPEF leaves no driver unannotated but the unconnected outputs of the spare cells

Spare cells
-----------

The block carries 900 spare cells in 50 clusters for metal-only fixes. Every input of a spare is tied (RESET_B of the flop high,
every other input low), its output is unconnected, and the spare flops have their clock pin on core_clk and stand on no scan
chain. Their names begin with ``spare_`` followed by the region and the cluster number (for example spare_lane_12_nand2_0), and
``reports/spare_cells.rpt`` of the build lists each with its place. The lane clusters stand inside their own lane's slice rows,
and the west clusters in the strip between the west edge and the macros, beside the ingest.

============================= ======== ========== ======== ======== ========
cell                          lanes    centre     north    west     total
============================= ======== ========== ======== ======== ========
sg13g2_sdfrbpq_1              32       10         4        4        50
sg13g2_nand2_1                64       20         8        8        100
sg13g2_nor2_1                 64       20         8        8        100
sg13g2_inv_2                  64       20         8        8        100
sg13g2_and2_1                 32       10         4        4        50
sg13g2_or2_1                  32       10         4        4        50
sg13g2_xor2_1                 16       5          2        2        25
sg13g2_xnor2_1                16       5          2        2        25
sg13g2_mux2_1                 32       10         4        4        50
sg13g2_a21oi_1                16       5          2        2        25
sg13g2_o21ai_1                16       5          2        2        25
sg13g2_buf_2                  32       10         4        4        50
sg13g2_tielo                  128      40         16       16       200
sg13g2_tiehi                  32       10         4        4        50
clusters                      32       10         4        4        50
all cells                     576      180        72       72       900
============================= ======== ========== ======== ======== ========

============ ==================================== ===================================
region       x (um)                               y (um)
============ ==================================== ===================================
lanes        889 to 2,275, one cluster per lane   95 to 1,440
centre       964 to 2,165                         684 to 847
north        289 to 2,026                         1,482 to 1,497
west         6 to 45, one column of four          189 to 1,346
============ ==================================== ===================================

Where the west strip is full, a west cluster takes the nearest free sites, and four cells of west cluster 1 stand at the west
end of pair 2's channel (x 37 to 45 um, y 525 um).

Every spare of release 2.1 is unused. Release 1.2 joined 19 spare cells of release 1.1 by metal for its revision (run 19).
Releases 2.0 and 2.1 carry that revision in their synthesized logic instead, so all 900 spares are free.

Derivative outline
------------------

Release 2.2 adds a derivative of the block for a slot of about 1.2:1: 2,050 x 1,720 um, long side east-west, with the
neighbours on the same edges. It is built from release 2.1's RTL and synthesized netlist without a change, so it has the same
ports, pin order, clocks, modes, function, ring register map and ID (0xec02), and its views carry the same cell name,
ec_engine, and the same file names as the 1.5:1 block's. A chip uses one of the two, never both. Only the floorplan differs:
the pins stand at other places along the same edges, and the tree, the supply straps and the timing models are the
derivative's own. It is built with ``OUTLINE=r12`` (``make signoff OUTLINE=r12``), into build/ec_engine_r12, and its views are
written to ``build/ec_engine_r12/handoff``. The figures of this section come from run 31 (runs/31_release_2_2.rst), the release
run of the derivative.

========== ================ ============================== ======================================
grade      core_clk period  constraints                    sign-off configuration
========== ================ ============================== ======================================
180 MHz    5.555 ns         ec_engine_f180_func.sdc,       signoff/ec_engine_r12_f180.toml
                            ec_engine_f180_shift.sdc
155 MHz    6.451 ns         ec_engine_func.sdc,            signoff/ec_engine_r12.toml
                            ec_engine_shift.sdc
========== ================ ============================== ======================================

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The rules of Pins hold. Each group of 64 west data bits stands at the height of its pair's channel. The east data bits follow
their slice rows, which take five rows for every four bits, so their pitch alternates between one and two rows (3.78 and 7.56
um).

=============================================== ===================== ===================== =====================
pins, north to south                            y (um)                pitch                 source
=============================================== ===================== ===================== =====================
s_axis_tdata[0] to [63]                         1,533.42 to 1,480.50  0.84 um               run 31, pin order
s_axis_tdata[64] to [127]                       1,174.32 to 1,121.40  0.84 um               run 31, pin order
s_axis_tuser[0] to [9], s_axis_tvalid,          870.24 to 850.08      1.68 um               run 31, pin order
s_axis_tlast, s_axis_tready
s_axis_tdata[128] to [191]                      603.54 to 550.62      0.84 um               run 31, pin order
s_axis_tdata[192] to [255]                      244.44 to 191.52      0.84 um               run 31, pin order
m_axis_tdata[0] to [63]                         1,653.54 to 1,358.70  3.78 and 7.56 um      run 31, pin order
m_axis_tdata[64] to [127]                       1,294.44 to 999.60    3.78 and 7.56 um      run 31, pin order
m_axis_tuser[0] to [6], m_axis_tvalid,          868.56 to 853.44      1.68 um               run 31, pin order
m_axis_tlast, m_axis_tready
m_axis_tdata[128] to [191]                      723.66 to 428.82      3.78 and 7.56 um      run 31, pin order
m_axis_tdata[192] to [255]                      364.56 to 69.72       3.78 and 7.56 um      run 31, pin order
=============================================== ===================== ===================== =====================

=============================================== ===================== =====================
north pins, west to east                        x (um)                source
=============================================== ===================== =====================
scan_in[0], scan_out[0]                         159.60, 171.60        run 31, pin order
scan_in[1], scan_out[1]                         410.64, 422.64        run 31, pin order
scan_in[2], scan_out[2]                         662.16, 674.16        run 31, pin order
scan_in[3], scan_out[3]                         913.20, 925.20        run 31, pin order
scan_en, test_mode, core_rst_n, core_clk,       1,007.04 to 1,043.04  run 31, pin order
ring_clk, ring_rst_n, scan_in[8]
scan_out[8], ring_in_frame                      1,049.04, 1,055.04    run 31, pin order
ring_in_data[0] to [15]                         1,061.04 to 1,151.04  run 31, pin order
ring_out_frame, ring_out_data[0] to [15]        1,157.04 to 1,253.04  run 31, pin order
scan_in[4], scan_out[4]                         1,259.28, 1,271.28    run 31, pin order
scan_in[5], scan_out[5]                         1,415.76, 1,427.76    run 31, pin order
scan_in[6], scan_out[6]                         1,667.28, 1,679.28    run 31, pin order
scan_in[7], scan_out[7]                         1,918.32, 1,930.32    run 31, pin order
=============================================== ===================== =====================

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

core_clk enters at x = 1,025.04 um and ring_clk at 1,031.04 um on the north edge. The tree has the structure of Clocks. Its
insertion limit is 2.2 ns at slow, against 2.1 ns in the 1.5:1 block, because the farthest register lies about 100 um farther
from the clock pin (plan, Derivative outline).

========== ================ ================ ================ ================ =====================
corner     core_clk min     core_clk max     ring_clk min     ring_clk max     source
========== ================ ================ ================ ================ =====================
slow       0.598 ns         1.756 ns         0.627 ns         0.645 ns         run 31, models
typ        0.387 ns         1.110 ns         0.406 ns         0.419 ns         run 31, models
fast       0.266 ns         0.750 ns         0.275 ns         0.286 ns         run 31, models
========== ================ ================ ================ ================ =====================

The model figures are the rising edge at an input slew of 0.0966 ns, as in Clocks.

========== ============ =============== =============== =========== ================= ==========================
corner     clock        mean arrival    latest arrival  skew        SRAM lead         source
========== ============ =============== =============== =========== ================= ==========================
slow       core_clk     1.809 ns        1.974 ns        0.133 ns    1.030 to 1.093 ns run 31, check_clock
slow       ring_clk     0.617 ns        0.657 ns        0.018 ns                      run 31, check_clock
fast       core_clk     0.750 ns        0.820 ns        0.064 ns    0.420 to 0.449 ns run 31, check_clock
fast       ring_clk     0.256 ns        0.274 ns        0.011 ns                      run 31, check_clock
========== ============ =============== =============== =========== ================= ==========================

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 straps 4 um wide, as in Power, over the derivative's height.

========== ===================================================== ================================ =====================
net        straps, 4 um wide                                     x of the strap centres (um)      source
========== ===================================================== ================================ =====================
VSS        20 over the full height (6.93 to 1,712.56 um)         62.28 + 100 k, k = 0 to 19       run 31, abstract
VDD        20 over the full height (7.34 to 1,712.97 um)         76.28 + 100 k, k = 0 to 19       run 31, abstract
VDD, VSS   segments beside the macro column, alternating nets    19.70 and 28.82                  run 31, abstract
========== ===================================================== ================================ =====================

The sign-off drop of the derivative is fed at its own points (``signoff/ec_engine_r12.power.toml``, written by
``make power_sources OUTLINE=r12``), where its straps cross the same assumed chip grid.

========================================= =========================== ===========================================
figure                                    value                       source
========================================= =========================== ===========================================
feed points, VDD                          350, y = 25 + 100 k um,     power sources
                                          k = 0 to 16
feed points, VSS                          351, y = 75 + 100 k um,     power sources
                                          k = 0 to 16
block drop, VDD, 180 MHz                  1.41 mV (0.13%)             run 31, sign-off ir
block drop, VSS, 180 MHz                  1.22 mV (0.11%)             run 31, sign-off ir
left to the chip grid up to the feeds     20.2 mV                     21.6 mV less the block's worst drop
power, slow corner, func, 180 MHz         100.2 mW (estimate)         run 31, sign-off power
power, slow corner, func, 155 MHz         90.7 mW (estimate)          run 31, sign-off power
supply current, 180 MHz                   about 93 mA per rail        power at 1.08 V
supply current, 155 MHz                   about 84 mA per rail        power at 1.08 V
========================================= =========================== ===========================================

Scan, spares and fill of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains hold the same flip-flops in the same chain lengths as in Scan and test mode (chains 0, 1, 4, 5 and 6 with 1,405
flip-flops, chain 2 with 1,408, chain 3 with 1,407, chain 7 with 1,406 and chain 8 with 376), in an order of the derivative's
own placement (``ec_engine_scan_chains.tsv``). The 900 spare cells stand in the same 50 clusters.

============ ==================================== ===================================
region       x (um)                               y (um)
============ ==================================== ===================================
lanes        830 to 2,017, one cluster per lane   72 to 1,648
centre       954 to 1,955                         767 to 937
north        260 to 1,807                         1,675 to 1,690
west         5 to 34, one column of four          200 to 1,508
============ ==================================== ===================================

The derivative leaves one more layer to the chip's fill than the 1.5:1 block. The column's back-to-back gaps are hard placement
blockages without filler cells, 4.9% of its area, so its Activ density stays under the kit's minimum.

========== ========= ============== ============================= =====================
layer      density   kit's range    fill to the global minimum    source
========== ========= ============== ============================= =====================
Activ      34.2%     35% to 55%     0.8 points                    run 31, density report
GatPoly    20.7%     at least 15%   none                          run 31, density report
Metal1     30.5%     35% to 60%     4.6 points                    run 31, density report
Metal2     15.1%     35% to 60%     19.9 points                   run 31, density report
Metal3     20.0%     35% to 60%     15.0 points                   run 31, density report
Metal4     16.7%     35% to 60%     18.3 points                   run 31, density report
Metal5     12.0%     35% to 60%     23.0 points                   run 31, density report
TopMetal1  8.0%      25% to 70%     17.0 points                   run 31, density report
TopMetal2  0%        25% to 70%     25 points                     run 31, density report
========== ========= ============== ============================= =====================

The deck reports AFil.g (Activ global minimum) beside the metal rules of Fill.
