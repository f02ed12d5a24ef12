Runs
====

Each run that decided something has a record here. Slack is in ns at the stage named, setup at
the slow corner and hold at the fast one (with ideal clocks before the clock tree). Overflow
counts gcell edges over the adjusted capacity of the global route. Area is the design area of
the last stage that ran.

============================  ================  ======  =====  ======  ========  ===  ===============
Run                           Stage reached     WNS     TNS    Hold    Overflow  DRC  Area (um2)
============================  ================  ======  =====  ======  ========  ===  ===============
00_first_synthesis            synthesis         -       -      -       -         -    2.00 mm2 with macros
01_grid_metal5_straps         power grid        -       -      -       -         -    no grid
02_scan_chain_ends            placed            +0.353  0      -0.665  -         -    2,234,884 (66%)
03_macro_clock_branch         clock tree        +0.454  0      +0.101  -         -    2,272,387 (67%)
04_global_route_congestion    global route      -0.345  -0.98  +0.101  726       -    not recorded
05_detailed_route_pin_access  detailed route    +0.715  0      +0.100  0         10   not recorded
06_routed_clock_skew          final             +1.080  0      +0.089  0         0    not recorded
07_routed_flow                GDS               +1.035  0      +0.095  0         0    2,271,409 (67%)
08_corner_capacitance         GDS               +0.651  0      +0.090  0         0    2,271,409 (67%)
09_well_spacing               GDS               +0.931  0      +0.088  0         0    2,264,850 (67%)
10_outline_at_freeze          GDS               +0.830  0      +0.098  0         0    2,260,124 (65%)
11_signoff_whole              sign-off          +0.856  0      +0.035  0         0    1,421,499 (65%)
12_drc_extra_rules            sign-off DRC      -       -      -       -         0    same layout as 11
13_review_fixes               sign-off          +0.594  0      +0.064  0         0    1,460,510 (66%)
14_clock_slew_and_margin      sign-off timing   +0.899  0      +0.081  5         0    2,316,679 (67%)
15_release_1_0                sign-off          +0.899  0      +0.081  5         0    1,478,054 (67%)
16_bench_input_drive          sign-off bench    -       -      -       -         -    RTL and netlists of run 15
17_slow_corner_capacitance    GDS               +0.803  0      +0.086  4         0    2,320,033 (67%)
18_release_1_1                sign-off          +0.796  0      +0.082  4         0    1,481,410 (67%)
19_revision_eco               ECO, sign-off     +0.796  0      +0.082  4         0    1,481,410 (67%)
20_release_1_2                sign-off          +0.796  0      +0.082  4         0    1,481,410 (67%)
21_respin_signoff             sign-off          +0.472  0      +0.083  15        0    1,477,790 (67%)
22_f180_baseline              sign-off timing   +0.222  0      +0.082  1         0    not recorded
23_f180_closure               sign-off timing   +0.421  0      +0.064  0         0    2,353,382 (68%)
24_release_2_0                sign-off          +0.421  0      +0.064  0         0    1,514,757 (68%)
25_power_baseline             sign-off power    +0.421  0      +0.064  0         0    layout of run 24
26_clock_gates                sign-off timing   +0.162  0      +0.087  -         0    not recorded
27_flow_power                 sign-off timing   +0.422  0      +0.071  1         0    2,308,536 (66%)
28_release_2_1                sign-off          +0.422  0      +0.071  1         0    1,469,911 (66%)
29_outline_variable           GDS               +0.413  0      +0.072  1         0    2,308,536 (66%)
30_derivative_floorplan       sign-off timing   +0.314  0      +0.070  0         0    2,299,059 (66%)
31_release_2_2                sign-off          +0.314  0      +0.070  0         0    1,460,400 (66%)
32_integration_views          hand-off views    -       -      -       -         -    layouts of runs 28 and 31
33_release_2_3                sign-off          +0.422  0      +0.071  1         0    1,469,911 (66%)
34_lvs_blackbox               LVS               -       -      -       -         -    layouts of runs 28 and 31
35_held_first_beat            sign-off          +0.227  0      +0.082  3         0    1,469,370 (66%)
36_derivative_slew            sign-off          +0.328  0      +0.026  2         0    1,467,521 (66%)
37_clock_port_slew            sign-off          +0.272  0      +0.072  3         0    1,468,399 (66%)
============================  ================  ======  =====  ======  ========  ===  ===============

Run 04 shows the figures after repair on the first global route; its later settings reached no
overflow at +0.678 ns. Run 05's ten violations were Metal1 rail shorts at a clearance of 2.0 um,
cleared at 1.5 um. Run 07 is the layout that was signed off on the checks that were run (setup
+0.654 ns at slow, hold +0.067 ns at fast). Run 08 times that same layout with the capacitance of
each corner, as the flow now does. Run 09 is the kept flow, whose GDS passes the kit's DRC (main
rules) and LVS.

``layout.png`` is the final layout, made by ``make image``, and ``groute_congestion.png`` the
demand of its global routes against their tracks, made by ``make congestion``.

Run 10 resized the outline to 2,300 x 1,535 um by the plan's rule at RTL freeze. Run 11 is the whole sign-off run on that layout
(SIGNOFF OPEN, 28 checks passed, gate simulation open, on a fault of the bench's input drive found in run 16). Its area column is the sign-off
cell area without fill, whereas the earlier rows give the flow's design area.

Run 13 is the layout after the second review's fixes (synchronous reset of the command path, five-entry queue, rerouted
wiring rings), signed off by ``make signoff SIGNOFF_FLAGS=--record`` at commit 030b705 (SIGNOFF OPEN, 28 checks passed, gate
simulation open), which renewed runs/signoff.csv.

Run 14 gives sign-off timing (parasitics, slack, clocks, electrical and the layout checks, without DRC) of the layout at commit
aa16cb7, with the clock-path slew limit, the channel clock roots, the placement fixes, the lane data trees and the spare cells.
Its overflow is five tracks over the adjusted capacity at the west end of the lane array, all on edges with free tracks, and
detailed routing is clean. Its area is the flow's design area.

Run 15 is release 1.0: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit a5bb5de, the same layout as run 14,
with every own check and the hand-off read-back passing (SIGNOFF OPEN, 28 checks passed, gate simulation open), which renewed
runs/signoff.csv. Its area is the sign-off cell area without fill.

Run 16 is the bench's new input drive, judged by the sign-off bench, coverage, mutants and gate simulation on the RTL and the
netlists of run 15, before and after. Run 17 is the flow's repair of capacitance against the slow corner's limit, at the flow's
own extraction; its area is the flow's design area. Run 18 is release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone at commit a35b11b, the layout of run 17, with every own check and the hand-off read-back passing (SIGNOFF PASS, 29 checks
passed), which renewed runs/signoff.csv. Its area is the sign-off cell area without fill.

Run 19 is the revision of release 1.2 made as a metal-only ECO on the routed database of release 1.1, rebuilt from its commit:
19 spare cells joined by metal, no cell added, moved or resized. Its figures are from the sign-off groups logic, timing and
layout on the ECO layout, and the overflow is that of release 1.1's global route, which the ECO does not repeat. Run 20 is
release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at commit d632b44, which rebuilt release 1.1, applied
the ECO and signed off the ECO layout with signoff/ec_engine_eco.toml. Its area is the sign-off cell area without fill.
Run 21 is the respin, the current RTL built from scratch by ``make signoff_respin SIGNOFF_FLAGS=--record`` in a fresh clone at
commit d632b44 (SIGNOFF PASS, 29 checks passed), which renewed the ec_engine rows of runs/signoff.csv. Its area is the sign-off
cell area without fill.

Runs 22 to 24 are at the 180 MHz grade (5.555 ns), with slack at that period. Run 22 is the baseline, the RTL of release 1.2
built by the flow as it stood with the grade's constraints; its figures are from the sign-off groups timing and its area was not
kept. Run 23 is the closure, one full flow run for each step; its figures are those of its last step, which is the layout of
release 2.0, with sign-off timing and the flow's design area. Run 24 is release 2.0: ``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone at commit dd7cb47, both grades SIGNOFF PASS (29 checks each), every own check and the hand-off read-back
passing, and ``signoff run --release`` SIGNOFF PASS (30 checks). The same layout has +1.317 ns of setup at 155 MHz. Its area is
the sign-off cell area without fill.

Runs 25 to 27 recover power at the 180 MHz grade. Run 25 is the baseline, the power of release 2.0 at both grades split by part
and by register group, read from the reports of its release runs. Run 26 puts clock gates on the idle register groups and moves
each gate beside its tree buffer; its figures are sign-off timing of its last layout, whose global route overflow was not
looked at. Run 27 gives power back in the flow, renames the gated arrays for the RTL check and builds the layout of release
2.1; its figures are sign-off timing, its overflow is one track on one edge after the repair at global route (an edge with
free tracks), and its area is the flow's design area. Run 28 is release 2.1:
``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at commit 6ef3818, the layout of run 27, both grades SIGNOFF PASS
(29 checks each) with the power goal met, every own check and the hand-off read-back passing; the release commit b5ef67a adds
its record. Its area is the sign-off cell area without fill.

Runs 29 to 31 add the derivative outline, 2,050 x 1,720 um. Run 29 makes the outline a variable of the flow and shows, with the
flow's figures, that the 1.5:1 block still gives release 2.1's final DEF. Run 30 is the derivative's first floorplan, judged
at placement and global route, with two row budgets tried and not kept; its figures are sign-off timing at 180 MHz and the
flow's design area. Run 31 is release 2.2: ``make signoff OUTLINE=r12 SIGNOFF_FLAGS=--record`` from a fresh clone at commit
3708ab7, both grades of the derivative SIGNOFF PASS (29 checks each) with both goals met, every own check and the hand-off
read-back passing; the release commit 571b73e adds its record. Its area is the sign-off cell area without fill.

Run 32 writes the integration views of release 2.3 (the LVS netlist, the shift-mode models, the antenna read-back) and runs
the integration trial on the unchanged layouts of both outlines; it has no layout figures of its own. The LVS of the CDL fails
on both outlines in two of the kit's own SRAM leaf cells. Run 33 is the candidate run of release 2.3:
``make signoff`` and ``make signoff OUTLINE=r12`` from a fresh clone at commit 7117163, with the record compared; its row gives
the 1.5:1 block's sign-off figures at 180 MHz, release 2.1's, and the sign-off cell area without fill. ``signoff run --release`` then passed for
the four configurations at that commit, which is release 2.3. Run 34 is the third attempt at the LVS of the CDL: the kit's
deck with the SRAM macros as black boxes matches both outlines and fails on a CDL with two SRAM address nets swapped; it
also records ``make signoff`` of the 1.5:1 block at caf1b17 with that target, and the layout copy that keeps the fill cells as
shapes from 3907a63.

Runs 35 and 36 lay out both outlines again after the mend of the held first beat. Run 35 is ``make signoff`` of both
outlines at 6f99db4, each from a fresh clone with ``--record``: the 1.5:1 block is signed off at both grades, and its row
gives that block's sign-off figures at 180 MHz and its sign-off cell area without fill; the derivative failed the electrical
check on two slew faults. Run 36 gives the final stage a view with the technology LEF's cut resistances and signs off the
derivative at 0db5052; its row gives the derivative's figures at 180 MHz (its hold at the fast corner in shift mode), its
global route overflow and its sign-off cell area without fill.

Run 37 gives the core clock port a single buffer and cuts the derivative's tree wires at 400 um, after sign-off's timer read
three clock-tree pins of run 35's layout over the 0.14 ns clock-path limit, and moves the clock-slew check to that timer. It
is ``make signoff`` of both outlines from fresh clones with ``--record``; its row gives the 1.5:1 block's sign-off figures at
180 MHz, its global route overflow and its sign-off cell area without fill.
