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
2.3      0xec02  commit 7117163, run 33, layouts of 2.2 with the CDL and shift models     stops at 0xffff until a core reset
main     0xec02  run 37, not released: held first beat mended, clock input buffer, new     stops at 0xffff until a core reset
                 layouts of both outlines
======== ======= ======================================================================== =====================================

Release 2.0 keeps the outline, the pins and their places, the supply straps and the ports' cycle behaviour of release 1.2,
so a chip floorplan made for release 1.2 takes it. Every mask differs, since it is a new layout, and the timing models are new.
Release 2.1 keeps all of that and the function of release 2.0, and so its ID. It adds clock gates to the register groups that
stand idle on most cycles and is again a new layout, with new masks and timing models.
Release 2.2 keeps the 1.5:1 block of release 2.1 as it is, the same layout, masks and models, and adds the derivative
outline, a new layout of the same netlist and function with its own pins, masks and models.
After release 2.3, main changes the ingest so that a first beat that waits for a free bank takes its slot state and geometry
check at the edge that accepts it (Interface specification of ec_engine, Requests that meet). Both outlines are new layouts
with the same outlines, pin script and supply straps, and every hand-off view is new. The ID stays 0xec02, so software cannot
tell this function from release 2.3's by the ID. The core_clk port drives a single buffer beside its pin (sg13g2_buf_16, 16
fF of pin capacitance), which feeds the register tree and the SRAM branch, so the chip's clock driver sees one cell input. The
figures of these notes are those of the runs that they name and were not measured again on these layouts.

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
core_rst_n   100 ns (16 core_clk cycles    s_axis_tready and m_axis_tvalid stay low until the third rising edge of
             at 155 MHz, 18 at 180 MHz)    core_clk after core_rst_n rises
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
ec_engine.cdl                       LVS netlist of the final netlist, one subcircuit with VDD, VSS and every signal port
                                    (release 2.3)
ec_engine_slow_1p08V_125C.lib       timing model in func mode at the slow corner (cells at 1.08 V and 125 C)
ec_engine_typ_1p20V_25C.lib         timing model in func mode at the typical corner (1.20 V, 25 C)
ec_engine_fast_1p32V_m40C.lib       timing model in func mode at the fast corner (cells at 1.32 V and -40 C, SRAM at
                                    -55 C)
ec_engine_shift_slow_1p08V_125C.lib timing model in shift mode at the slow corner, with scan_en free (release 2.3)
ec_engine_shift_typ_1p20V_25C.lib   timing model in shift mode at the typical corner (release 2.3)
ec_engine_shift_fast_1p32V_m40C.lib timing model in shift mode at the fast corner (release 2.3)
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
otherwise count that cell on the clock ports into every arc. Their clock-to-output and clock tree arcs carry no OCV derate,
so the chip's derate applies to them. Their setup and hold arcs, however, already hold the block's 5% OCV on its internal
paths, because the constraints that the models are written from set it, and a derate at the chip does not reach check arcs
(Integration trial gives the measurement). scan_en and test_mode are held at 0 in func mode and therefore have no arcs.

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
- the abstract gives a gate area and the cumulative ratios ANTENNAMAXAREACAR and ANTENNAMAXCUTCAR under ANTENNAMODEL OXIDE1
  on every input pin and a diffusion area on every output pin, and prints the worst ratio of each edge by layer
- each shift model holds the cell ec_engine with the abstract's ports, setup and hold arcs at scan_en to core_clk and to
  ring_clk, a setup arc at every scan_in and a clock-to-output arc at every scan_out, each to its chain's clock
- the CDL matches the netlist instance by instance and pin by pin, supplies included, and names kit netlists that exist and
  define every cell that it uses

Port budgets
~~~~~~~~~~~~

Every port's budget is the time that the chip's logic on the other side may take, counted from the neighbour's register
clock edge. In the constraints it is referenced to a register clock pin of the block near the mean clock arrival, so at the
chip it counts from the clock at the block's pin plus the mean register arrival of Clocks. The budget of an edge holds for
both directions on it. The minimum delay is 0 at every port, so the hold check at the block asks only that the chip's path is
not faster than the clock skew between the two registers.

============ ==================================================== ========= ========= =========== ===============
edge         ports                                                direction clock     func (ns)   shift (ns)
============ ==================================================== ========= ========= =========== ===============
west         s_axis_tdata, s_axis_tuser, s_axis_tvalid,           input     core_clk  2.9         10
             s_axis_tlast
west         s_axis_tready                                        output    core_clk  2.9         10
east         m_axis_tdata, m_axis_tuser, m_axis_tvalid,           output    core_clk  2.6         10
             m_axis_tlast
east         m_axis_tready                                        input     core_clk  2.6         10
north        scan_in[0] to [7]                                    input     core_clk  2.9         10
north        scan_out[0] to [7]                                   output    core_clk  2.9         10
north        scan_en, test_mode                                   input     core_clk  held at 0   10, scan_en free
                                                                                                  in the shift models
north        ring_in_data, ring_in_frame, scan_in[8]              input     ring_clk  10          10
north        ring_out_data, ring_out_frame, scan_out[8]           output    ring_clk  10          10
north        core_rst_n, ring_rst_n                               input     own clock core period core period
============ ==================================================== ========= ========= =========== ===============

The resets have at most one core period from the port to every register pin, counted without clock latency, and no hold
check. The budgets are the same in nanoseconds at both grades and in both outlines.

Shift-mode models
~~~~~~~~~~~~~~~~~

The func models hold scan_en and test_mode at 0 and the shift constraints hold both at 1, so neither times scan_en, which
reaches the scan enable of all 11,622 chained flip-flops and the test enable of all 1,005 clock gates on both clocks. The
shift models (``ec_engine_shift_*.lib``) are written at each corner from a copy of the shift constraints that keeps test_mode
at 1 and leaves scan_en free, with the 40 ns shift clocks. They time scan_en with setup and hold to core_clk and ring_clk,
scan_in[0] to [7] and scan_out[0] to [7] to core_clk, and scan_in[8] and scan_out[8] to ring_clk. Their library names
(``ec_engine_shift_slow_1p08V_125C`` and so on) differ from the func models', while the cell is ec_engine in both, so a chip
loads the func or the shift models of a corner in a mode's timing run, never both at once. The chip's scan_en tree is timed
against the shift models at the tester's shift clock, and its switching between capture and shift is timed by the setup and
hold arcs at scan_en. The shift models carry the same derate as the func models.

Antenna data
~~~~~~~~~~~~

The abstract gives every signal pin the antenna statements of the block's side of its net. An input pin has its gate area and,
under ANTENNAMODEL OXIDE1, the largest cumulative ratios that the block's own wiring puts on a gate of the net
(ANTENNAMAXAREACAR, ANTENNAMAXSIDEAREACAR and ANTENNAMAXCUTCAR). An output pin has the diffusion area of its driver. No input
has a diode inside the block. The kit's metal rules are cumulative, with a limit of 200 for the area ratio of every metal
layer, and the kit's antenna deck sums the whole net at the chip, the block's wiring included. The chip's wiring on an input
must therefore stay within the limit less the block's ratio on the same layer, or the chip must add a diode on its side. The
table gives the worst internal ratio of each edge by layer, as the read-back of run 32 prints it.

======== =========== =============== ================= ================= =========== ===============================
edge     inputs      metal layer     ANTENNAMAXAREACAR ANTENNAMAXSIDE-   cut layer,  worst pin
                                                       AREACAR           CUTCAR
======== =========== =============== ================= ================= =========== ===============================
west     268         Metal3          109.9             489.8             Via3, 0.66  s_axis_tdata[101]
west                 Metal4          71.3              318.0             Via4, 0.99  s_axis_tdata[189]
east     1           Metal3          3.6               15.8              Via3, 0.10  m_axis_tready
north    32          Metal2          21.4              90.2              Via2, 0.33  scan_in[7] (Via2: scan_in[2])
north                Metal5          34.1              153.5             TopVia1,    ring_clk (TopVia1: core_clk)
                                                                         0.20
======== =========== =============== ================= ================= =========== ===============================


The ratios leave little room for the chip's wiring on the west data inputs. Their gates are mostly 0.1092 um2, so 100 um of
0.2 um Metal3 wire alone gives a ratio of 184 on them. Without a diode at the chip, a west data input can take only about 50
to 90 um of wire on one layer, which is less than a neighbour placed right at the edge needs. The chip's router must therefore
repair antennas on these nets with the abstract's data read (Integration trial), or the chip must place a diode at each west
input.

LVS netlist
~~~~~~~~~~~

``ec_engine.cdl`` is the final netlist as one SPICE subcircuit ec_engine with VDD, VSS and the 593 signal ports, bus bits
written as ``name[bit]``. It has an instance for every cell of ``ec_engine.v``, the clock tree, the spare cells, the tie and
decap cells, the antenna diodes and the nine SRAM macros among them, and leaves out the fill cells, whose subcircuits hold no
device. It includes two of the kit's netlists by name and holds none of their text, and the chip's LVS needs both beside it:

- the standard cells, ``libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl``
- the SRAM macro, ``libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl``

The include lines give the kit's install path on the build machine (/opt/pdk) in quotes, because the kit's LVS reader
expands no environment variable and cuts an unquoted path at its first hyphen, so a chip points them at its own kit copy.
Bus bits are written as ``name[bit]``, as the GDS labels are. The supply pins of the SRAM (``VDD!``, ``VDDARRAY!`` and
``VSS!``) are on VDD and VSS.

``make lvs`` runs the kit's KLayout LVS deck in deep mode on the hand-off GDS against the CDL. The deck has no black box, so
the nine SRAMs are extracted down to their transistors (148,923 a macro, 2.26 million transistors in the block in all). It
reads a copy of the GDS in which the fill cells and the router's via cells are flattened into the top cell, so that every
shape stays and only the hierarchy changes: the deck's netlist cleanup removes the pins of every subcircuit without devices
one at a time, at a cost that grows with the square of the supply nets' pin counts, and with the 100,000 fill cells and
600,000 via cells as cells it had not finished after an hour. The fill cells hold no devices. Up to run 34 the copy left them
out, which took the deck about ten minutes; with their shapes in the top cell it takes about 35.

============== ==================== ============ ========= ===========================================================
outline        result               wall time    peak      source
============== ==================== ============ ========= ===========================================================
1.5:1          netlists don't match 34 min 35 s  2.4 GB    run 34, ``make lvs``, fill as shapes, two runs at once
1.5:1          netlists don't match 9 min 42 s   1.73 GB   run 32, ``make lvs``, fill left out
derivative     netlists don't match 31 min 35 s  2.2 GB    run 34, ``make lvs OUTLINE=r12``, fill as shapes, five at once
derivative     netlists don't match 10 min 20 s  1.76 GB   run 32, ``make lvs OUTLINE=r12``, fill left out
============== ==================== ============ ========= ===========================================================

Both runs stop in the SRAM, in two of the kit's own leaf cells of the macro. In RSC_IHPSG13_CDLYX1_DUMMY the kit's SRAM netlist
has a resistor of type lvsres where the deck extracts a Metal1 resistor, and in RSC_IHPSG13_WLDRVX8 the deck extracts the two
NMOS transistors into the macro's top cell rather than into the leaf. The kit's SRAM layout against the kit's SRAM netlist
fails the deck in the same two cells, so the fault is the kit's and not the block's. Inside a macro the deck compares the 24
leaf cells device by device (22 match) and then skips the macro's own circuit, which holds the bit-cell array, and the block
with it. All 54 standard cells of the block match, and the top-level counts agree (84,152 subcircuits and 595 pins in the
1.5:1 block). With the SRAM made a black box in a scratch copy of the deck, which the project does not keep, both blocks
matched (9 min 51 s and 10 min 26 s). Until the kit's deck or its SRAM views are corrected, the chip's LVS must treat the
SRAM as a black box.

``make lvs_blackbox`` does that with the kit's deck itself. scripts/lvs_blackbox.lvs loads the deck from the installed kit
without a change and blanks the SRAM macro on both sides just before the deck's alignment step, so that the standard cells
are compared device by device, every net of the block is compared, and the nets on the macros' pins are compared pin by pin by
name. It reads the same layout copy as ``make lvs`` and runs after it in ``make signoff``.

============== ==================== ============ ========= ===========================================================
outline        result               wall time    peak      source
============== ==================== ============ ========= ===========================================================
1.5:1          netlists match       35 min 57 s  2.5 GB    run 34, ``make lvs_blackbox``, fill as shapes, two at once
1.5:1          netlists match       12 min 27 s  1.7 GB    run 34, fill left out, three runs side by side
derivative     netlists match       33 min 28 s  2.4 GB    run 34, ``make lvs_blackbox OUTLINE=r12``, fill as shapes
derivative     netlists match       12 min 36 s  1.7 GB    run 34, fill left out, three runs side by side
============== ==================== ============ ========= ===========================================================

A copy of the CDL with two address nets of the coefficient SRAM swapped fails it, and the deck names the two nets (run 34).
The block's LVS with the macros extracted stays open until the kit's deck and its SRAM views agree.


Integration trial
~~~~~~~~~~~~~~~~~

``make handoff`` ends with a trial of the views as a chip would read them (``make probe`` and ``make trial_timing``). A probe
design, ec_engine_probe, places the abstract as a hard macro (instance block) with 100 um of margin on each side and a top
port opposite every signal pin on the pin's layer, and routes every net with the flow's router. One input without a diode in
the block, scan_in[0], has its top port moved 300 um east along the north edge, so that its top wire alone passes the metal
limit of 200 on the block's gate area.

The antenna checks run on the routed probe three times: the router's check with the abstract as handed over, the same check
with a copy of the abstract without its antenna statements, and the check after the router's antenna repair. The kit's
KLayout antenna deck then runs on a GDS merged from the probe's wiring, the kit's cells and the hand-off GDS of the block, so
that it sums the block's own wiring on each net, once on the repaired probe and once on the probe before repair.

============================================= ================================ ================================
figure                                        1.5:1 block (2,500 x 1,735 um)   derivative (2,250 x 1,920 um)
============================================= ================================ ================================
nets routed                                   593 of 593                       593 of 593
router violations, before and after repair    0, 0                             0, 0
scan_in[0] top wire, gate area                399 um, 0.1807 um2               400 um, 0.1092 um2
router's check with the abstract's data       221 nets, scan_in[0] at 455.3    219 nets, scan_in[0] at 755.6
router's check without the antenna data       0 nets, scan_in[0] missed        0 nets, scan_in[0] missed
antenna repair                                200 layer jumps, 30 diodes       212 layer jumps, 16 diodes
router's check after repair                   0 nets, scan_in[0] at 125.0      0 nets, scan_in[0] at 29.3
kit's deck on the repaired probe              0 violations, 1,019 s, 5.9 GB    0 violations, 974 s, 5.9 GB
kit's deck before repair                      221 inputs (Ant.b), 993 s        219 inputs (Ant.b), 997 s
============================================= ================================ ================================

The figures come from ``make probe`` of run 32. Before repair the kit's deck and the router's check flag exactly the same
inputs. The 221 nets are not only scan_in[0]: most west data inputs and some s_axis_tuser and scan_in inputs already pass the
limit with the 100 um margin wire, as Antenna data explains. The router reads the abstract's cumulative ratios and adds them to
the chip's wire, as the kit's deck does. OpenROAD's own check_antennas, run once on the same unrepaired probe, reported only
scan_in[0]; a chip router that reads only the gate and diffusion areas must repair with a margin of about 65% to cover the
block's share (10% plus 100 x 109.9 / 200).

The probe is then timed twice under the same constraints (constraints/trial.sdc), flat from the hand-off netlist and SPEF
with the probe's extracted top nets, and with the timing models, at the slow and fast corners and at both core periods. The
constraints take every port's budget and its clock from the hand-off func SDC of the grade and count it from the clock at
the block's pin plus the mean register arrival of Clocks (Clocks of the derivative for the derivative), with the
specification's uncertainties and 5% OCV. Every port meets its budget in every flat run of both outlines. The table gives the
worst flat slack of each edge and the model's difference from it, the larger of the two periods' differences.

============== ===== ============================== ============================== ============================== ===========
edge           ports setup, slow, 6.451 / 5.555 ns  hold, fast                     derate share, slow setup       model - flat
============== ===== ============================== ============================== ============================== ===========
1.5:1 block
west inputs    268   +1.876 / +0.980                +0.147                         0.144, 0.000 at the chip       +0.001
s_axis_tready  1     +1.983 / +1.087                +0.303                         0.163, 0.154 at the chip       -0.003
east outputs   265   +2.723 / +1.827                +0.106                         0.142, 0.133 at the chip       -0.002
m_axis_tready  1     +1.370 / +0.474                +0.232                         0.181, 0.000 at the chip       +0.001
scan ports     16    +1.591 / +0.695                +0.170                         0.182, 0.173 at the chip       -0.002
ring ports     36    +5.773 / +5.773                +0.131                         0.208, 0.000 at the chip       +0.006
derivative
west inputs    268   +1.769 / +0.873                +0.164                         0.146, 0.000 at the chip       +0.004
s_axis_tready  1     +1.729 / +0.833                +0.354                         0.175, 0.163 at the chip       -0.005
east outputs   265   +2.724 / +1.828                +0.088                         0.142, 0.130 at the chip       -0.004
m_axis_tready  1     +1.272 / +0.376                +0.249                         0.184, 0.000 at the chip       +0.003
scan ports     16    +1.593 / +0.697                +0.178                         0.181, 0.170 at the chip       -0.006
ring ports     36    +5.831 / +5.831                +0.133                         0.205, 0.000 at the chip       +0.001
============== ===== ============================== ============================== ============================== ===========

The derate share is the slack that the 5% OCV costs a port in the flat run, found by setting the derate of the block's own
cells and wires to 1.0, and beside it the part of that share that the chip's derate still takes from the model run. The
models leave out almost none of it, at most the 0.006 ns of the last column. Inputs lose their whole share in the models'
setup and hold arcs, which were written under the 5% OCV of the func constraints, so the chip's derate must not be expected
to reach them and does not. Outputs keep their share in the chip's derate on the nominal clock-to-output arcs. The figures
come from ``make trial_timing`` in run 32.

The trial counts the budget from the mean arrival of the notes, which includes the port driver's delay, and it takes no OCV
on that reference, while sign-off references a register's clock with OCV. The trial's port slack therefore lies up to about
0.2 ns from sign-off's, mostly above it. It shows that the views are read as intended and that the models agree with the
netlist, and sign-off remains the timing of the ports.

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

Integration views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the views of Hand-off views under the same file names, the CDL and the shift models among them, and the
same port budgets. Its antenna ratios are its own, higher on the west edge because its west inputs have longer internal
wires to their channels. The table gives the worst internal ratio of each edge by layer, from the read-back of run 32.

======== =========== =============== ================= ================= =========== ===============================
edge     inputs      metal layer     ANTENNAMAXAREACAR ANTENNAMAXSIDE-   cut layer,  worst pin
                                                       AREACAR           CUTCAR
======== =========== =============== ================= ================= =========== ===============================
west     268         Metal3          144.5             648.4             Via3, 0.66  s_axis_tdata[159]
west                 Metal4          88.5              398.0             Via4, 0.99  s_axis_tdata[166] (Via4:
                                                                                     s_axis_tdata[13])
east     1           Metal3          3.4               15.3              Via3, 0.10  m_axis_tready
north    32          Metal2          22.2              93.6              Via2, 0.33  scan_in[4] (Via2: scan_in[0])
north                Metal5          14.2              63.9              TopVia1,    core_clk
                                                                         0.10
======== =========== =============== ================= ================= =========== ===============================

With 144.5 on Metal3 the worst west input leaves a ratio of 55.5 to the chip, about 30 um of 0.2 um Metal3 on a 0.1092 um2
gate, so the derivative's west inputs need the chip's antenna repair or a diode even more than the 1.5:1 block's. Its LVS,
trial routing, antenna runs and trial timing are in LVS netlist and Integration trial beside the 1.5:1 block's.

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
