Integration views
=================

The integration views of release 2.3 were written and tried on the released layouts of both outlines, without a change to
them: the 1.5:1 block of release 2.1 (final DEF md5 645dbebf5d907aa642e34f0267ec92ee) and the derivative of release 2.2
(7bd731f1a3bbdf66abad41388bfe8e4d). Every figure here comes from ``make handoff``, ``make lvs`` and the read-back on those
databases on 2026-12-26, each outline on its own.

Shift-mode models and antenna data
----------------------------------

The shift models are written at each corner from a copy of the shift constraints without the line that holds scan_en at 1.
The read-back finds setup and hold at scan_en to core_clk and ring_clk, and every scan_in and scan_out timed to its chain's
clock, in all six models::

   ec_engine_shift_slow_1p08V_125C.lib: cell ec_engine, 593 ports, scan_en with setup and hold to core_clk and ring_clk,
   9 scan inputs and outputs timed to their chain's clock

A func model copied under the slow shift model's name fails it::

   FAIL: ec_engine_shift_slow_1p08V_125C.lib: arcs missing (4): scan_en setup core_clk, scan_en hold core_clk,
   scan_en setup ring_clk, scan_en hold ring_clk

The abstract's read-back finds gate area, ANTENNAMAXAREACAR and ANTENNAMAXCUTCAR on all 301 inputs and a diffusion area on all
292 outputs of both outlines. No input has a diffusion area, so none has a diode in the block. A copy of the abstract with the
ANTENNA lines of s_axis_tdata[7] taken out fails it::

   FAIL: ec_engine.lef: inputs without antenna data (1): s_axis_tdata[7] (ANTENNAGATEAREA, ANTENNAMAXAREACAR,
   ANTENNAMAXCUTCAR, ANTENNAMODEL)

=========== ================= ============================= =============================
edge        ratio             1.5:1 block                   derivative
=========== ================= ============================= =============================
west        AREACAR Metal3    109.9 (s_axis_tdata[101])     144.5 (s_axis_tdata[159])
west        AREACAR Metal4    71.3                          88.5
west        CUTCAR Via3, Via4 0.66, 0.99                    0.66, 0.99
east        AREACAR Metal3    3.6 (m_axis_tready)           3.4
north       AREACAR Metal2    21.4 (scan_in[7])             22.2 (scan_in[4])
north       AREACAR Metal5    34.1 (ring_clk)               14.2 (core_clk)
=========== ================= ============================= =============================

LVS netlist
-----------

The CDL is written by the router's CDL writer with every cell and then loses the instances whose kit subcircuit has no
device, since the writer counts the decap cells (class CORE SPACER) among the fillers although they hold transistors. Its
read-back passes on both outlines (84,152 instances of 55 cells and 442,891 pins in the 1.5:1 block, 83,390 and 439,822 in
the derivative, 102,707 and 92,359 fill cells left out). It fails on doctored copies::

   FAIL: ec_engine.cdl: instances of ec_engine.v missing (1): hold21856
   FAIL: ec_engine.cdl: pins on other nets than in ec_engine.v (2): hold21856/X on net35, not net21304, hold21856/A on net21304, not net35
   FAIL: ec_engine.cdl: supply pins off VDD and VSS (1): hold21855/VDD on VSS

The first LVS of the 1.5:1 block on the hand-off GDS as it is was stopped by the target's limit after 60 minutes (2.6 GB).
A debugger on the deck's process showed it in the netlist cleanup of the kit's MOS model mapping, which removes the pins of
every subcircuit without devices one at a time by a linear search of the parent net's pins, so its cost grows with the square
of the pin counts of VDD and VSS, over 102,707 fill cells and 611,729 via cells. A copy without the fill cells alone was still
running after 25 minutes. The target now reads a copy without the fill cells and with the via cells flattened into the top
cell (an XOR of every metal and via layer against the hand-off GDS is empty).

=========================================== ============================ ========== ========
run                                         result                       wall       peak
=========================================== ============================ ========== ========
1.5:1, hand-off GDS as it is                stopped at the 60 min limit  60 min     2.6 GB
1.5:1, ``make lvs``                         netlists don't match         9 min 42 s 1.73 GB
derivative, ``make lvs``                    netlists don't match         10 min 20 s 1.76 GB
1.5:1, SRAM blanked in a scratch deck copy  netlists match               9 min 51 s 1.76 GB
derivative, the same                        netlists match               10 min 26 s 1.83 GB
kit's SRAM GDS against the kit's SRAM CDL   netlists don't match         44 s       0.7 GB
=========================================== ============================ ========== ========

Both runs stop in two leaf cells of the SRAM, RSC_IHPSG13_CDLYX1_DUMMY (lvsres in the netlist, a Metal1 resistor in the
layout) and RSC_IHPSG13_WLDRVX8 (the two NMOS transistors extracted into the macro's top cell). The macro is then skipped, and
the block with it. The 54 standard cells and 22 of the SRAM's 24 leaf cells match, and the top-level counts agree. The kit's
own SRAM layout against its own netlist fails in the same two cells, so the miss is the kit's. The scratch deck copy with one
``blank_circuit`` line for the SRAM lies outside the project and is not a check of it. The LVS of the CDL stays open.

Integration trial
-----------------

``make probe`` routed the probe of each outline: 593 of 593 nets, 0 router violations before and after antenna repair, no
pin-access message at the 0.84 um pitch of the west data pins (their field at x 0 to 28.8 um reads 35% of capacity at global
route). scan_in[0] took a 399 um top wire (1.5:1, gate 0.1807 um2, expected ratio 442.8 + 11.8 = 454.6 against 200) and
400 um in the derivative (0.1092 um2, 732.7 + 21.3 = 754.0).

============================================= ================================ ================================
check                                         1.5:1 block                      derivative
============================================= ================================ ================================
router's check with the abstract's data       221 nets, scan_in[0] at 455.26   219 nets, scan_in[0] at 755.55
router's check without the antenna data       0 nets, scan_in[0] missed        0 nets, scan_in[0] missed
repair                                        200 layer jumps, 30 diodes       212 layer jumps, 16 diodes
router's check after repair                   0 nets (scan_in[0] 124.97)       0 nets (scan_in[0] 29.29)
block in the merged GDS                       798,581 instances as hand-off    780,984 instances as hand-off
kit's deck on the repaired probe              0 violations, 1,019 s, 5.94 GB   0 violations, 974 s, 5.92 GB
kit's deck before repair                      1,954 markers on 221 inputs      1,910 markers on 219 inputs
deck against the router's check               the same 221 inputs              the same 219 inputs
============================================= ================================ ================================

The router's check reads the abstract's cumulative ratios and adds them to the top wire, so it agrees with the kit's deck
input by input; the design review's case IV-5 expected a check that reads only gate and diffusion areas. OpenROAD's own
check_antennas, run once on the unrepaired 1.5:1 probe, reported only scan_in[0] (s_axis_tdata[0] at 182.16 against 215.88),
which is the reviewed case. The deck before repair also shows that the 100 um margin wire alone passes the limit on most west
data inputs, since their gates are 0.1092 um2.

``make trial_timing`` timed the routed probe with its extracted top nets, flat and with the models, at both periods and at
the slow and fast corners. Every port meets its budget in the flat runs of both outlines, and the model runs differ from the
flat ones by at most 0.009 ns on every edge. The budgets count from the clock at the block's pin plus the notes' mean register
arrival, with the reference pin taken as the block's clock pin in the model run and the first load of the block's clock net
in the flat run (1.3 ps later). Integration of ec_engine, Integration trial, gives the table.

The models leave out almost none of the derate. With the block's own derate set to 1.0 the flat slack grows by 0.14 to 0.21
ns at slow, yet the model slack equals the derated flat slack: the setup and hold arcs were written under the constraints'
5% OCV and hold it, and the chip's derate does not reach them, while the clock-to-output arcs are nominal and take the chip's
derate. The notes said that the models carry no derate; they now say which arcs do.

The trial's reference differs from sign-off's by construction. Sign-off takes its reference register's clock with OCV, and
the notes' mean arrival includes the port driver's delay, which the trial adds again. Timing the block alone under its
hand-off constraints, with ideal top nets, put the trial's port slack at slow between 0.07 ns below and 0.17 ns above
sign-off's in the 1.5:1 block (0.10 below to 0.19 above in the derivative), mostly above. The trial shows that the views are
read as intended and that the models agree with the flat netlist; it is not a sign-off of the ports, which remains the
sign-off run's.

What was not run: DRC and LVS of the probe beyond the antenna rules, and the trial at the typical corner.
