Integration of ec_engine
========================

ec_engine is a flat hard block on IHP SG13G2, 2,300 x 1,535 um with the long side east-west. It takes strip data from
the module-channel staging logic on its west edge and sends results to the flash write scheduler on its east edge. Clocks,
resets, the register ring and scan enter on the north edge, and the south edge has no pins. Signals use Metal1 to Metal5, the
supply pins are TopMetal1 straps, and the block draws nothing on TopMetal2, which the chip may route over it. The behaviour at the
ports is specified in the Interface specification of ec_engine.

Figures marked planned come from the Design of ec_engine. The others come from the layout that ``make flow`` builds. The LEF of
the hand-off views is the reference for every pin position.

Pins
----

The pin script finds every port by name and places the buses in bit order. Positions below are measured from the south-west
corner of the block.

West edge
~~~~~~~~~

The four stripe-buffer macro pairs stand in a column along the west edge, and each pair takes 64 data bits through the channel
between its two macros. The data pins of a pair are therefore grouped at the height of that channel, in bit order from north to
south. The chip must bring each group of 64 bits to its window of about 53 um. The windows below are those of the layout
that ``make flow`` builds, as ``scripts/pin_windows.py`` reads them from its DEF.

=============================== ============================ =============================
pins                            window (y, um)               order
=============================== ============================ =============================
s_axis_tdata[63:0]              1,302.8 to 1,355.8              bit 0 at the north end
s_axis_tdata[127:64]            992.9 to 1,045.8                bit 64 at the north end
s_axis_tuser, s_axis_tvalid,    757.3 to 777.4                  as listed, north to south
s_axis_tlast, s_axis_tready
s_axis_tdata[191:128]           493.9 to 546.8                  bit 128 at the north end
s_axis_tdata[255:192]           184.0 to 236.9                  bit 192 at the north end
=============================== ============================ =============================

East edge
~~~~~~~~~

Each bit of m_axis_tdata leaves beside its own bit-slice row of the lane array. The 64 slices of a macro pair fill the band of
that pair, so the east data pins spread over four bands of about 238 um, again in bit order from north to south.

=============================== ============================ =============================
pins                            band (y, um)                 order
=============================== ============================ =============================
m_axis_tdata[63:0]              1,211.3 to 1,449.4              bit 0 at the north end
m_axis_tdata[127:64]            901.3 to 1,139.5                bit 64 at the north end
m_axis_tuser, m_axis_tvalid,    760.6 to 775.7                  as listed, north to south
m_axis_tlast, m_axis_tready
m_axis_tdata[191:128]           402.4 to 640.5                  bit 128 at the north end
m_axis_tdata[255:192]           92.4 to 330.5                   bit 192 at the north end
=============================== ============================ =============================

North edge
~~~~~~~~~~

core_clk is near the middle of the north edge (x = 1,149.8 um). The ring pins (ring_in_data, ring_in_frame, ring_out_data, ring_out_frame),
ring_clk, both resets, scan_en, test_mode, scan_in[8:0] and scan_out[8:0] are on the same edge, 58 pins in all.

Clocks and port budgets
-----------------------

========== =========== ======================================================
clock      period      notes
========== =========== ======================================================
core_clk   6.451 ns    155 MHz, datapath and all nine SRAM macros
ring_clk   20.0 ns     50 MHz, asynchronous to core_clk
shift      40.0 ns     both clock ports during scan shift
========== =========== ======================================================

Port budgets are the delays outside the block, counted from the mean arrival of the block's clock at its own registers. The
block's core clock insertion delay is planned at no more than 2.0 ns at the slow corner, and the Liberty model of the hand-off
carries it, so the chip times these ports through that model. The block assumes a sg13g2_buf_4 driving each input and 20 fF on
each output.

================================================= ========== ==========
ports                                             func       shift
================================================= ========== ==========
s_axis inputs and s_axis_tready                   2.9 ns     10 ns
m_axis outputs and m_axis_tready                  2.6 ns     10 ns
core_rst_n, scan_en, test_mode, chains 0 to 7     2.9 ns     10 ns
ring ports, ring_rst_n, chain 8                   10 ns      10 ns
================================================= ========== ==========

The two clocks need no phase relation. Every path between them in the block is a handshake crossing.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block, and both clocks must run during a reset. The
resets may be asserted and released in any order and at any time.

============ ============================== ===================================================================
reset        minimum low time               ports held quiet
============ ============================== ===================================================================
core_rst_n   100 ns (16 core_clk cycles)    s_axis_tready and m_axis_tvalid low from assertion until the third
                                            rising edge of core_clk after release
ring_rst_n   60 ns (3 ring_clk cycles)      ring_out_data and ring_out_frame 0 until the second rising edge of
                                            ring_clk after release
============ ============================== ===================================================================

A core reset clears both banks, the slot table and the geometry, and the coefficient memory keeps its contents. A ring reset
leaves the core and its traffic alone. The interface specification gives the full behaviour of each reset alone and of both
together.

Power
-----

The block has one supply pair, VDD and VSS, with the SRAM array supply tied to VDD inside. Its supply pins are north-south
TopMetal1 straps over the full height of the block, planned at 6 um wide with a VDD and VSS pair every 40 um. The planned power is
about 200 mW at 1.08 V, about 185 mA per rail (estimate).

The block's IR-drop limit is 2% of 1.08 V (21.6 mV) on each rail at the slow corner, counted from the crossings of an assumed
chip grid on TopMetal2: one VDD and one VSS strap running east-west every 100 um over the block, with a TopVia2 array at every
crossing with a block strap of the same net. The drop in the chip grid up to those crossings is the chip's own budget, and the
chip's grid must be at least as dense as the assumed one over the block. Where chip TopMetal2 lines wider than 5 um run side by
side for more than 50 um, the kit's rule TM2.bR asks for 5 um between them.

Fill
----

The block carries no metal fill. Its filler cells give Activ and GatPoly their minimum density, and every metal layer is left
to the chip's fill. ``make density_report`` runs the kit's density deck on the block's GDS. Run 13 gives:

========== ========= ==============
layer      density   kit's limits
========== ========= ==============
Activ      35.2%     35% to 55%
GatPoly    22.0%     at least 15%
Metal1     30.5%     35% to 60%
Metal2     15.2%     35% to 60%
Metal3     21.0%     35% to 60%
Metal4     17.1%     35% to 60%
Metal5     14.6%     35% to 60%
TopMetal1  8.2%      25% to 70%
TopMetal2  0%        25% to 70%
========== ========= ==============

The metal layers miss their global minimum (M1.j to M5.j, TM1.c, TM2.c) and Metal2 to Metal5 miss the 25% minimum in some
800 um windows (M2Fil.h to M5Fil.h), so the chip's fill must cover the block on Metal1 to TopMetal2.

Hand-off views
--------------

``make handoff`` writes the views into ``build/ec_engine/handoff`` from the final routed database, in about a minute. Each
timing corner is written in a router session of its own with only that corner's libraries loaded, because a session with
several corners gives every model the clock-to-output delay of the slow corner. The views are then read back in fresh
OpenROAD sessions, and the target fails when one is missing or does not read.

=============================== =========================================================================================
file                            contents and how it is made
=============================== =========================================================================================
ec_engine.gds                   copy of the final GDS, merged with the kit's cell and SRAM layouts
ec_engine.lef                   abstract of the routed block (write_abstract_lef -bloat_occupied_layers) with the outline,
                                593 signal pins on the layers of their edges, VDD and VSS on TopMetal1, and Metal1 to
                                TopMetal1 obstructed over the whole block
ec_engine.v                     copy of the final netlist, with the clock tree and the scan chains, without fill cells
ec_engine_CORNER.spef           the final extraction for the corners slow, typ and fast, its capacitance scaled by 1.12,
                                1.0 and 0.88 as the flow times the routed layout (the extraction rules are nominal)
ec_engine_CORNER.lib            timing model of the ports in func mode (write_timing_model) for slow_1p08V_125C,
                                typ_1p20V_25C and fast_1p32V_m40C, each from its own libraries and SPEF
ec_engine_MODE.sdc              constraints of func and shift as read at the slow corner (write_sdc), with the port
                                budgets referenced to a register clock pin near the mean clock arrival
ec_engine_pins.txt              the window of each pin group on its edge, read from the final DEF
ec_engine_scan_chains.tsv       every scan chain with the position and name of each flip-flop, from the scan stitch
=============================== =========================================================================================

The models are written from a copy of the func constraints without the set_driving_cell line, since the model would
otherwise count that cell on the clock ports into every arc. They carry the clock insertion delay as clock tree path arcs,
and their delays have no OCV derate, so the chip applies its own. scan_en and test_mode are held at 0 in func mode and
therefore have no arcs. Each model and the abstract must have the same 593 signal ports as the netlist, every other input
must have a setup arc and every output a clock-to-output arc. The check also links each model into a small probe design
and requires the clock-to-output delay of m_axis_tdata[0] (20 fF, a clock edge of zero slew at core_clk) to be lower at
the fast corner than at the slow one. Every pin and port that the two SDC files name must exist in the netlist.

Register ring
-------------

The block is one stage of the controller's 16-bit register ring on ring_clk and delays every ring word by one ring_clk cycle. Its
registers, the frame format, the core commands and their answers are given in the Interface specification of ec_engine, section
Ring register map and section Core commands.

Scan and test mode
------------------

In functional operation scan_en and test_mode are held at 0. For scan shift both are 1 and both clocks run at up to 25 MHz. Test
mode bypasses the reset synchronizers, so the reset ports act on the flip-flops directly, and disables the SRAM macros. The
macros' BIST ports are tied off inside the block and cannot be reached from the chip.

========== ================ ========== ==================================
chain      scan_in/scan_out clock      length
========== ================ ========== ==================================
0 to 7     [0] to [7]       core_clk   1,371 to 1,375 flops each
8          [8]              ring_clk   376 flops
========== ================ ========== ==================================

Each chain holds flops of one clock only and ends on a register that is known after reset. The order of the flip-flops is in
``ec_engine_scan_chains.tsv`` of the hand-off views.
