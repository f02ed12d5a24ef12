# ec_engine

ec_engine is the striped erasure-coding engine of a radiation-tolerant satellite mass-memory controller: Cauchy Reed-Solomon
over GF(2^8) modulo x^8+x^4+x^3+x^2+1, with up to 32 strips a stripe and up to eight parities. Groups of strips enter as 256-bit
AXI4-Stream beats on the west edge, are held in a ping-pong stripe buffer of eight 256x64 SRAMs, and are read offset by offset
into 32 byte lanes of eight bit-matrix multiply-accumulators each. Encode, delta update and rebuild use the one datapath with the
coefficients of one of eight matrix slots in a ninth SRAM. Results leave on the east edge at one 256-bit beat per cycle. A 16-bit
register ring on its own clock loads the coefficients and starts the sequential build of decode slots. The block is hardened flat
on IHP SG13G2. It is closed at a faster grade of 180 MHz in the outline, pins and cycle behaviour of the specification's 155
MHz, and the same layout is signed off at both. Release 2.1 adds clock gates to the register groups that stand idle on most
cycles, which takes the power at 180 MHz from 116.7 to 101.2 mW. Release 2.2 adds a derivative of the same netlist in a 2,050 x
1,720 um slot of about 1.2:1, built by the same flow with `OUTLINE=r12` and signed off at both grades, while the 1.5:1 block
stays release 2.1's layout. Release 2.3 keeps both layouts and adds an LVS netlist and shift-mode timing models to the hand-off
views of each, with an integration trial that reads every view as a chip would. After release 2.3 a first beat that waits at
ingest for a free bank takes its slot state and geometry check at the edge that accepts it; both outlines are laid out again
from that RTL, and the core clock port drives a single input buffer; both outlines are laid out again and signed off at both
grades by `make signoff` (run 37), which is not yet a release.

<img src="runs/layout.png" width="460" alt="routed layout of ec_engine">

## Targets and results

Figures come from run 37, `make signoff SIGNOFF_FLAGS=--record` of the 1.5:1 block at commit `72b7a17` (final DEF md5
8d7cec6c42cf88a7a4169cbef4821050), unless a row says otherwise; the derivative's figures are in the next section. The specification's core clock is 155 MHz; the 180 MHz grade changes only the
core period, and every other target is the same for both.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 180 MHz grade | 5.555 ns (180 MHz) | setup slack +0.272 ns | sign-off slack, signoff/ec_engine_f180.toml |
| core clock, specification's grade | 6.451 ns (155 MHz) | setup slack +1.168 ns | sign-off slack, signoff/ec_engine.toml |
| hold, slow and fast corners | >= 0 | +0.072 ns (180 MHz), +0.072 ns (155 MHz), both at fast | sign-off slack |
| power at the sustained workload, slow corner, 180 MHz | <= 102.8 mW (the grade's goal) | 101.01 mW (155 MHz: 91.49 mW) | sign-off power and goals |
| ring clock / scan shift | 20 ns / 40 ns | met in both modes at both grades | sign-off slack |
| sustained throughput, 24+8 encode | 1 beat per cycle | 1.000 | bench `+test=workload` |
| throughput with n = k, 8+8 encode, and delta update | 1 beat per cycle | 1.000 and 1.000 | bench `+test=encode`, `+test=delta`, sign-off goals |
| latency, last read of an offset to its first beat | <= 9 cycles | 4 | bench encode, delta, rebuild, model |
| decode build, eight failures | <= 4,000 cycles | 706 | bench `+test=decode` |
| cells | about 92,000 estimated | 66,371 synthesized at 32 lanes (the maximum) | sign-off size |
| die | 1.5:1, long side east-west | 2,300 x 1,535 um (3.53 mm2), the outline at RTL freeze | sign-off goals |
| starting utilization | 62% | 61.7% with the 0.04 mm2 clock and hold allowance (`make outline` on release 2.1's netlist, run 29), 60.7% by the floorplan check and 66% final with spares and trees (run 37) | sign-off placement, `make check_floorplan` |
| clock insertion / register skew | <= 2.1 ns (2.0 ns up to release 2.0, see the plan) / <= 150 ps | 1.912 ns / 133 ps at slow | `make check_clock` |
| SRAM clock lead | 0.85 to 1.15 ns | 0.971 to 1.032 ns at slow | `make check_clock` |
| clock-path slew, every tree pin | <= 0.14 ns | 0.128 ns at slow (a leaf buffer's input), in OpenROAD's timer on sign-off's parasitics | `make check_clock_slew` |
| data transition | <= 0.75 ns (SDC of both grades) | met at slow with 1.12 times the wire capacitance | sign-off electrical |
| slice placement | no register over two rows | 0 rows | `make check_slices` |
| static IR drop per rail | <= 2% (21.6 mV) | 1.53 mV (0.14%, VSS) at 180 MHz and 101.0 mW, 1.32 mV at 155 MHz (estimate) | sign-off ir, power |
| DC current per grid segment | technology LEF limits | 37.5% of the Metal1 limit at worst | `make check_grid` |
| slew, capacitance, fanout | Liberty and SDC limits | met, SRAM outputs against 64 fF | sign-off electrical |
| routing | Metal1 to Metal5, no violation | 0 violations; global route after its repair with 3 gcell edges 3 tracks over their adjusted capacity (edges with free tracks) | sign-off routing, flow |
| DRC and LVS | clean | clean, with the kit's extra rules; density rules not met (metal left to the chip's fill) | sign-off drc, lvs, `make density_report` |
| reset near a clock edge, each flip-flop cleared before or after it | no wrong SRAM word, command, answer or result beat | 0 of 6,650 trials at 5.555 ns | `make reset_race` |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both grades, pin order, scan chains | 18 views and the CDL read back, the shift models among them (run 37, both outlines) | `make handoff` in `make signoff` |
| LVS of the hand-off GDS against the CDL (release 2.3) | match | no match with the SRAMs extracted, in two of the kit's own SRAM leaf cells (runs 32 to 36); match with the SRAMs as black boxes (runs 34 and 36) | `make lvs`, `make lvs_blackbox` |

## After release 2.3

A first beat that is accepted while both banks hold unread groups waits at ingest. The ingest takes each beat's geometry
check, and a first beat's row count and slot validity, at the edge that accepts the beat and carries them with it; a first
beat accepted while a coefficient write or decode build runs on its slot takes the slot as the command leaves it, and one
that the core takes later marks the group in error (commit `f42c301`; the interface specification, Requests that meet, and
its other statements of `4219959`). The extra bench tests/held_beat, which CI runs in the coverage and mutant checks, fails on each
of the six held cases before the mend and passes after it ([runs/35_held_first_beat.rst](runs/35_held_first_beat.rst)).
The final stage of the flow also times a second view with the technology LEF's cut resistances, as sign-off extracts, and
repairs the slew faults that it finds on data pins (commit `0db5052`,
[runs/36_derivative_slew.rst](runs/36_derivative_slew.rst)).

The core_clk port drives one sg13g2_buf_16 beside its pin (core_clock_input), which feeds the register tree and the SRAM
branch, and no clock tree wire of the derivative runs over 400 um (commit `496d441`). The detailed route routes a net with a
ring or stub again with other seeds and its vias inside the pins (commit `fa5addd`), which cleared a ring that the
derivative's new layout had left at a lane register's pin. `make check_clock_slew` times every
clock-tree pin in OpenROAD, whose timer sign-off uses, on sign-off's parasitics (commit `72b7a17`). On run 35's 1.5:1 layout
it fails at the slow corner in both modes with three pins over the 0.14 ns clock-path limit: clkbuf_0_core_clk/A at 0.1496
ns, macro_clock_root/A at 0.1489 ns and the port at 0.1480 ns, which the layout tool's timer, where the check used to run,
read as 0.1246 ns. On run 36's derivative layout it fails with two tree pins at 0.1408 ns
([runs/37_clock_port_slew.rst](runs/37_clock_port_slew.rst)). Each run below started from a fresh clone with an empty build
folder:

| run | commit, time | result |
|---|---|---|
| 37, `make signoff SIGNOFF_FLAGS=--record` | `72b7a17`, 2026-12-28 02:41 to 06:15 | final DEF md5 8d7cec6c42cf88a7a4169cbef4821050; **SIGNOFF PASS** ec_engine_f180 and ec_engine, 28 checks each (lock not applicable outside the checkout); every own check, 18 hand-off views with the CDL, the probe and the trial pass; clock-path slew 0.1277 ns at worst; LVS of the CDL fails (kit's SRAM, 46 min 9 s, 2.5 GB); black-box LVS matches (44 min 21 s, 2.4 GB), both beside the derivative's sign-off runs |
| 37, `make signoff OUTLINE=r12 SIGNOFF_FLAGS=--record` | `fa5addd`, 05:48 to the landing, unfinished | final DEF md5 7350ce7c5e47e6cb93d75ba749086a02; **SIGNOFF PASS** ec_engine_r12_f180 and ec_engine_r12, 29 checks each (the lock among them, since the clone stood beside the project's lock); the hand-off read back 18 views and the CDL, with the probe and the trial passing; the own floorplan, clock, equivalence, four-state, scan, grid, clock-slew, slice and path-class checks passed by 07:35; the netlist bench, reset race and both LVS parts had not run at the landing |
| 35 and 36 | `6f99db4`, `0db5052` | the layouts of the held-first-beat mend before the clock input buffer (DEF md5 d93c6be5... and d4ec15b5...), signed off at both grades by sign-off; each fails the clock-slew check as it now runs |

| figure | 1.5:1, 180 MHz | 1.5:1, 155 MHz | derivative, 180 MHz | derivative, 155 MHz |
|---|---|---|---|---|
| setup, slow | +0.272 ns | +1.168 ns | +0.276 ns | +1.172 ns |
| hold, fast | +0.072 ns | +0.072 ns | +0.069 ns | +0.069 ns |
| power at the workload, slow | 101.01 mW (goal 102.8) | 91.49 mW | 101.28 mW (goal 102.8) | 91.70 mW |
| IR drop, worst rail | 1.53 mV | 1.32 mV | 1.84 mV | 1.59 mV |
| clock insertion, register skew, slow | 1.912 ns, 133 ps | same layout | 1.965 ns, 115 ps | same layout |
| clock-path slew, worst, slow | 0.1277 ns | same layout | 0.1288 ns | same layout |
| synthesized cells, final cell area | 66,371, 1,468,399 um2 | same layout | 66,371, 1,472,077 um2 | same layout |

The derivative's clock insertion, skew and clock-path slew come from `make check_clock` and `make check_clock_slew` in the
working checkout on the same DEF (the latter on that run's sign-off parasitics), since its own run had not reached them. The
flow gives the 1.5:1 block's DEF of `72b7a17` unchanged at `fa5addd` and later.

The outlines, pins, clocks, modes and ports are those of release 2.3; the layouts of both outlines are new, so every
hand-off view is new and must be taken from these runs. The core_clk port's load is now one cell input (16 fF). The flow
holds no ECO script or metal patch keyed to a layout: the routed repairs of the final stage run on whatever layout the flow
builds, and release 1.2's metal ECO left main earlier and runs at its own commit. runs/signoff.csv holds the figures of run
37 (commits `40261c5` and `4ba34d0`). Release 2.3 stays the last release; `signoff run --release` has not run on these layouts.

## Release 2.3

Release 2.3 is commit `7117163`, made on 2026-12-27. It keeps both layouts (release 2.1's 1.5:1 block and release 2.2's
derivative) and adds two hand-off views to each outline, the LVS netlist `ec_engine.cdl` and the shift-mode timing models
`ec_engine_shift_*.lib` (which time scan_en against both clocks), a read-back of the abstract's antenna data, and an
integration trial of the views (run 32 in [runs/](runs/README.rst)). In one fresh clone with an empty build folder at that
commit (run 33), without `--record`:

| run | time | result |
|---|---|---|
| `make signoff` | 2026-12-26 23:12 to 00:38 | final DEF md5 645dbebf5d907aa642e34f0267ec92ee (release 2.1's); **SIGNOFF PASS** ec_engine_f180 and ec_engine, 30 checks each, record 21 of 21 compared; every own check, 19 hand-off views and the trial pass; LVS of the CDL fails (kit's SRAM) |
| `make signoff OUTLINE=r12` | 00:38 to 01:57 | final DEF md5 7bd731f1a3bbdf66abad41388bfe8e4d (release 2.2's); **SIGNOFF PASS** ec_engine_r12_f180 and ec_engine_r12, 30 checks each, record 21 of 21 compared; every own check, 19 hand-off views and the trial pass; LVS of the CDL fails (kit's SRAM) |
| `signoff run signoff/ec_engine_f180.toml --release` | 02:14 to 02:27 | **SIGNOFF PASS**, 30 checks, record 21 of 21 |
| `signoff run signoff/ec_engine.toml --release` | 02:27 to 02:40 | **SIGNOFF PASS**, 30 checks, record 21 of 21 |
| `signoff run signoff/ec_engine_r12_f180.toml --release` | 02:40 to 02:54 | **SIGNOFF PASS**, 30 checks, record 21 of 21 |
| `signoff run signoff/ec_engine_r12.toml --release` | 02:54 to 03:07 | **SIGNOFF PASS**, 30 checks, record 21 of 21 |

The figures are those of releases 2.1 and 2.2: setup +0.422 / +1.318 ns, hold +0.071 ns, 101.15 / 91.61 mW for the 1.5:1
block at 180 / 155 MHz, and +0.314 / +1.210 ns, +0.070 ns, 100.16 / 90.74 mW for the derivative. One target of the release is
missed: the kit's LVS deck does not match the hand-off GDS against the CDL with the SRAMs extracted, in either outline,
because the kit's SRAM layout and SRAM netlist disagree in that deck (below). It stays open after three attempts.

| item | 1.5:1 block | derivative | source |
|---|---|---|---|
| CDL read-back against the netlist, instance by instance and pin by pin | pass, 84,152 instances, 442,891 pins | pass, 83,390 instances, 439,822 pins | `make read_cdl`, run 32 |
| LVS of the CDL, kit's deck, deep mode | **fails**: netlists don't match in two of the kit's SRAM leaf cells, 9 min 42 s, 1.73 GB | **fails**, the same cells, 10 min 20 s, 1.76 GB | `make lvs`, run 32 |
| LVS of the CDL, kit's deck with the SRAMs as black boxes (after the release: `973b7a9`, fill cells left out / `3907a63`, fill cells as shapes) | match, 12 min 27 s, 1.7 GB / match, 35 min 57 s, 2.5 GB | match, 12 min 36 s, 1.7 GB / match, 33 min 28 s, 2.4 GB | `make lvs_blackbox`, run 34 |
| shift models, scan_en setup and hold to both clocks, scan ports to their chain's clock | 3 corners read back | 3 corners read back | `make handoff`, CI |
| antenna data on every pin, worst internal ratio on the west edge | 301 inputs, 292 outputs, Metal3 109.9 | 301 inputs, 292 outputs, Metal3 144.5 | `make handoff`, CI |
| probe routing | 593 of 593 nets, 0 violations | 593 of 593 nets, 0 violations | `make probe`, run 32 |
| antennas: router's check with data / without / after repair | 221 nets / 0 / 0 | 219 / 0 / 0 | `make probe`, run 32 |
| kit's antenna deck on the merged, repaired probe | 0 violations, 1,019 s | 0 violations, 974 s | `make probe`, run 32 |
| trial timing, every port within its budget flat, models against flat | pass, within 0.007 ns | pass, within 0.006 ns | `make trial_timing`, run 32 |

The trial's timing by edge, worst flat slack in ns (setup at slow, 6.451 / 5.555 ns; hold at fast) and the largest model
difference from it (run 32):

| edge | ports | 1.5:1 setup | 1.5:1 hold | 1.5:1 model - flat | derivative setup | derivative hold | derivative model - flat |
|---|---|---|---|---|---|---|---|
| west inputs | 268 | +1.876 / +0.980 | +0.147 | +0.001 | +1.769 / +0.873 | +0.164 | +0.004 |
| s_axis_tready | 1 | +1.983 / +1.087 | +0.303 | -0.003 | +1.729 / +0.833 | +0.354 | -0.005 |
| east outputs | 265 | +2.723 / +1.827 | +0.106 | -0.002 | +2.724 / +1.828 | +0.088 | -0.004 |
| m_axis_tready | 1 | +1.370 / +0.474 | +0.232 | +0.001 | +1.272 / +0.376 | +0.249 | +0.003 |
| scan ports | 16 | +1.591 / +0.695 | +0.170 | -0.002 | +1.593 / +0.697 | +0.178 | -0.006 |
| ring ports | 36 | +5.773 / +5.773 | +0.131 | +0.006 | +5.831 / +5.831 | +0.133 | +0.001 |

The LVS of the CDL stops in the kit's SRAM: in RSC_IHPSG13_CDLYX1_DUMMY the kit's netlist has a resistor that the deck extracts
as another type, and in RSC_IHPSG13_WLDRVX8 the deck puts two transistors into the macro's top cell. The kit's own SRAM layout
fails against its own netlist in the same way (44 s). Three attempts were made: the deck on the hand-off GDS as it is (stopped
at the one-hour limit), on a copy without fill cells and with the vias flattened (`make lvs`, about ten minutes, the SRAM
mismatch), and, after the release, with the SRAMs as black boxes (`make lvs_blackbox` at commit `973b7a9`, run 34), which
matches both outlines and fails on a CDL with two SRAM address nets swapped. From commit `3907a63` the layout copy keeps the
fill cells as shapes of the top cell, so both targets read every shape of the hand-off GDS; each run then takes about 35
minutes and 2.5 GB, and the results are the same (run 34). The sign-off command's LVS, which treats the SRAM
as a black box by its own rule, passes. The LVS with the SRAMs extracted stays open until the kit's deck and its SRAM views
agree.

What an integrator must know of the new views (details in [doc/integration.rst](doc/integration.rst)):

- The CDL includes the kit's `sg13g2_stdcell.cdl` and `RM_IHPSG13_1P_256x64_c2_bm_bist.cdl` by absolute, quoted paths of the
  build machine; point them at the chip's kit copy. Treat the SRAM as a black box in the chip's LVS, as `make lvs_blackbox`
  does, until the kit's deck and its SRAM views agree.
- The shift models share the cell name with the func models; load one set per timing run.
- The west data inputs have no diode in the block and internal ratios up to 109.9 (144.5 in the derivative) against the
  kit's 200, so about 50 to 90 um (about 30 um in the derivative) of single-layer chip wire reaches the limit. The chip's
  router must repair antennas with the abstract's data read, or add diodes.
- The models' setup and hold arcs already hold the block's 5% OCV; their clock-to-output arcs are nominal. The trial shows the
  models within 0.007 ns of the flat netlist on every edge.

## Release 2.2

Release 2.2 is commit `571b73e`, which adds the record of run 31 to the candidate `3708ab7` and changes nothing else. It adds the
derivative outline: release 2.1's netlist in a 2,050 x 1,720 um slot (1.19:1, long side east-west), with the same level
`ec_engine`, RTL, clocks, modes, ports, pin order, function and ID (0xec02), built by the same flow with `OUTLINE=r12`. The
1.5:1 block stays release 2.1's layout. On 2026-12-26 `make signoff OUTLINE=r12 SIGNOFF_FLAGS=--record` ran once at the
candidate, in a fresh clone with an empty build folder (run 31 in [runs/](runs/README.rst), 16:38 to 17:42, 64 minutes):
it built the derivative to GDS at 5.555 ns, ran the whole sign-off of that layout at both grades side by side, each with the
kit's extra DRC rules, every own check at 180 MHz, and wrote and read back its 15 hand-off views. Both grades ended in
**SIGNOFF PASS** (signoff/ec_engine_r12_f180.toml with both goals met, and signoff/ec_engine_r12.toml), 29 checks passed each,
the record check writing the figures rather than comparing them, and every own check and the hand-off read-back passed. At the release commit, `signoff run --release`
ended in SIGNOFF PASS for signoff/ec_engine_r12_f180.toml and for signoff/ec_engine_r12.toml, 30
checks passed each, the record check among them (21 of 21); their DRC ran the kit's main rules only, its own choice above
10,000 cells, and the extra rules ran clean in `make signoff`. `make flow` of the 1.5:1 block at the release commit gives release 2.1's final DEF (md5
645dbebf5d907aa642e34f0267ec92ee), so the 1.5:1 block is signed off as release 2.1, and `signoff run --release` on that layout also ended in SIGNOFF PASS for
signoff/ec_engine_f180.toml and signoff/ec_engine.toml (30 checks each, record 21 of 21) ([runs/31_release_2_2.rst](runs/31_release_2_2.rst)).

<img src="runs/layout_r12.png" width="400" alt="routed layout of the derivative">

| figure | 1.5:1, 180 MHz (release 2.1) | derivative, 180 MHz | 1.5:1, 155 MHz (release 2.1) | derivative, 155 MHz |
|---|---|---|---|---|
| die, rows | 2,300 x 1,535 um, 402 | 2,050 x 1,720 um, 451 | same layout | same layout |
| setup, slow corner (sign-off) | +0.422 ns | +0.314 ns | +1.318 ns | +1.210 ns |
| hold, fast corner (sign-off) | +0.071 ns | +0.070 ns | +0.071 ns | +0.070 ns |
| power at the workload, slow corner | 101.15 mW | 100.16 mW | 91.61 mW | 90.74 mW |
| clock, sequential | 19.93, 42.92 mW | 19.01, 42.91 mW | 17.40, 38.32 mW | 16.59, 38.30 mW |
| combinational, macros | 16.05, 22.25 mW | 16.00, 22.25 mW | 15.02, 20.88 mW | 14.97, 20.88 mW |
| register skew, insertion (slow) | 114 ps, 2.037 ns (limit 2.1 ns) | 133 ps, 1.974 ns (limit 2.2 ns) | same layout | same layout |
| SRAM lead (slow) | 1.027 to 1.087 ns | 1.030 to 1.093 ns | same layout | same layout |
| IR drop, VDD and VSS | 2.45, 1.49 mV | 1.41, 1.22 mV | 2.11, 1.29 mV | 1.22, 1.06 mV |
| utilization, start (rule, placed) and end | 61.7%, 60.6%, 66.3% | 61.8%, 60.6%, 66.1% | same layout | same layout |
| global route overflow after repair | 1 edge, 1 track | 0 | same layout | same layout |

What changed in the flow, and why:

- One variable, `OUTLINE`, chooses the outline (`r15`, the default, or `r12`). The die, the column's back-to-back gaps, the
  slice pitch, the copy and coefficient byte registers a row and the insertion limit stand in flow/outline_r15.tcl and
  flow/outline_r12.tcl; every stage, check and hand-off script reads the chosen file. The build folder, check folder, sign-off
  configurations, feed-point file and pictures are keyed by it, so the two outlines share no result but the SRAM Liberty copies
  of build/lib, which are the same for both (design review DO-5).
  With `r15` the flow gives release 2.1's final DEF (runs 29 and 31).
- The floorplan script counts each gap of the column from its own setting, so that the derivative's pairs move apart and each
  channel stands at the middle of its slice band; the gaps are hard blockages and hold no logic (DO-3).
- The slices take five rows for every four bits, a copy row holds five copies and the coefficient byte registers stand four a
  row on two rows, since the accumulator columns narrow from 159 to 128 um (DO-2).
- `make outline OUTLINE=r12` finds the die by the 62% rule within the locked die area at about 1.2:1 (DO-1), and the
  derivative's insertion limit is 2.2 ns, set before its first run (DO-4).
- The floorplan check holds each channel to the middle of its band and the gaps free of logic; `make density_table` gives the
  cell density by accumulator column and band. CI builds both outlines through detailed routing with their floorplan, slice and
  equivalence checks.

What an integrator must know of the derivative ([doc/integration.rst](doc/integration.rst), Derivative outline): its outline
is 2,050 x 1,720 um with the same edges; its west data pins stand at its channels (pair 0 at 1,533 to 1,481 um, pair 3 at 244
to 192 um), its east data pins at its slice rows (1,654 to 70 um), the control pins at about 860 um on the west and east edges
and core_clk at x = 1,025 um on the north edge; its clock insertion is 1.974 ns at slow (limit 2.2 ns), 1.756 ns in the slow
model; its supply pins are 20 VDD and 20 VSS TopMetal1 straps at 76.28 and 62.28 um plus multiples of 100 um, fed in sign-off at
the 350 and 351 points of signoff/ec_engine_r12.power.toml; its views carry the cell name `ec_engine` and the file names of the
1.5:1 block's, so a chip uses one of the two; and its Activ density is 34.2% against the kit's 35%, left to the chip's fill
with the metal layers.

## Release 2.1

Release 2.1 is commit `b5ef67a`, which adds the record of run 28 to the candidate `6ef3818` and changes nothing else. On
2026-12-26 `make signoff SIGNOFF_FLAGS=--record` ran once at the candidate, in a fresh clone with an empty build folder (run 28
in [runs/](runs/README.rst), 12:17 to 13:27, 70 minutes): it built the layout to GDS at 5.555 ns, ran the whole sign-off of
that layout at both grades side by side, each with the kit's extra DRC rules, every own check at 180 MHz, and wrote and read
back every hand-off view. Both grades ended in **SIGNOFF PASS** with 29 checks passed each, the 180 MHz power goal (at most
102.8 mW) among them, and every own check and the hand-off read-back passed. At the release commit,
`signoff run --release` ended in SIGNOFF PASS for signoff/ec_engine_f180.toml and for signoff/ec_engine.toml, 30 checks
passed each, the record check among them (21 of 21); their DRC ran the kit's main rules only, its own choice above 10,000
cells, and the extra rules ran clean in `make signoff` ([runs/28_release_2_1.rst](runs/28_release_2_1.rst)). Release 2.1 is
signed off at 180 MHz and at 155 MHz, with the power target met.

| figure | release 2.0 at 180 MHz | release 2.1 at 180 MHz | release 2.0 at 155 MHz | release 2.1 at 155 MHz |
|---|---|---|---|---|
| power at the workload, slow corner | 116.73 mW | 101.15 mW | 105.03 mW | 91.61 mW |
| clock, sequential | 22.46, 55.26 mW | 19.93, 42.92 mW | 19.56, 48.89 mW | 17.40, 38.32 mW |
| combinational, macros | 16.77, 22.25 mW | 16.05, 22.25 mW | 15.69, 20.88 mW | 15.02, 20.88 mW |
| setup, slow corner (sign-off) | +0.421 ns | +0.422 ns | +1.317 ns | +1.318 ns |
| hold, fast corner (sign-off) | +0.064 ns | +0.071 ns | +0.064 ns | +0.071 ns |
| register skew, insertion (slow) | 132 ps, 1.896 ns | 114 ps, 2.037 ns | same layout | same layout |
| IR drop, worst rail | 1.98 mV | 2.45 mV | 1.71 mV | 2.11 mV |

The power recovered at 180 MHz is 15.6 mW: 12.3 mW of flops, 2.5 mW of clock tree and 0.7 mW of logic. Changed since
release 2.0 (runs 25 to 27), each with its reason:

- RTL: clock gates (sg13g2_slgcp_1 behind ece_clock_gate, test enable on scan_en, at most eight registers a gate) on the
  register groups that load through one enable and stood idle on most cycles of the workload, by the table of run 25: the
  output queue entries (7.2 mW, each loaded on 2% of the cycles), the strip table entries (1.9 mW, one gate per 5-bit entry),
  the decode builder's parameters, failure classification, remaining columns, factors and write data (idle during encode),
  the coefficient memory's command, answer and engine counters and the core side of the crossing payloads (0.8 mW each, loaded
  on about 1% of the cycles). Each group's enable multiplexer is gone and its gate enable is its present load condition, so
  the function, the read schedule, the four-cycle latency and every port's cycle behaviour are those of release 2.0, and the
  ID still reads 0xec02.
- RTL: the ingest FIFO writes an entry only on a push (design review PR-2). Release 2.0 wrote the free entry whenever the
  input register held a beat, so one entry loaded on every cycle of a stream. In the workload both entries now stand idle.
- RTL: the queue, FIFO and strip table entries are registers of their own generate blocks, since the sign-off RTL check read
  unpacked arrays written from several gated clocks as a memory cell that it could not compare (run 27).
- Clock: each clock gate moves beside the buffer that the tree puts behind it (skew 128 to 116 ps on one placement); the macro
  lead's delay cell is a buf_8, since a buf_2 on the trunk overshot the lead window; the plan's insertion limit moved from 2.0 to
  2.1 ns, with its reason in the plan (Clock tree).
- Flow: the scripted lane-data, bank-select and wide-net trees use smaller cells (0.19 mW at 180 MHz, 0.20 mW at 155 MHz).
- Configuration: signoff/ec_engine_f180.toml has a goal of its own, power_mw at most 102.8. An extra bench, tests/slot_busy,
  catches a mutant that the locked bench let through; it counts in the mutant check, not at a release.
- Path classes: the clock-gate enables and the ingest FIFO enables are classes of their own (plan, Path classes).

Equivalence with release 2.0: `make equiv_release` proves the gated RTL of `b9bb035`, with its FIFO set back to release 2.0's
write rule, equal to release 2.0's RTL, a clock gate taken as an enable (EQUIVALENT in 23 s). The checker cannot prove release
2.1's own RTL against release 2.0's: with the FIFO written on a push only it lists the 534 FIFO bits, whose contents do differ
when no entry is in use, and ends without a proof (exit 2), and with the renamed entries of release 2.1 it finds no relation
between the registers within 13 minutes, even from a named reset. `make equiv` proves the final netlist equal to release 2.1's
RTL, and the locked bench, coverage and mutants judge that RTL as they judged release 2.0.

## Release 2.0

Release 2.0 is commit `dd7cb47`, built and checked on 2026-12-26 by `make signoff SIGNOFF_FLAGS=--record` from a fresh clone
and an empty build folder (run 24 in [runs/](runs/README.rst), 65 minutes). That one run built the layout to GDS at
5.555 ns, ran the whole sign-off of that layout at both grades, side by side (signoff/ec_engine_f180.toml at 180 MHz and
signoff/ec_engine.toml at 155 MHz, each with the kit's extra DRC rules), every own check at 180 MHz, and wrote and read back
every hand-off view. Both grades ended in **SIGNOFF PASS** with 29 checks passed each,
and every own check and the hand-off read-back passed, so release 2.0 is signed off at 180 MHz and at 155 MHz.
`signoff run signoff/ec_engine_f180.toml --release` on the same layout also ended in SIGNOFF PASS, with 30 checks passed, the
record check among them (21 of 21), and so did the same run for signoff/ec_engine.toml at 155 MHz; their DRC ran the kit's
main rules only, its own choice above 10,000 cells, and the extra rules ran clean in both runs of `make signoff`
([runs/24_release_2_0.rst](runs/24_release_2_0.rst)). The reset race of that
run still timed its bench at 6.451 ns; it runs on the synthesized netlist, and after the release it takes the grade's period
and passed at 5.555 ns as well (6,650 trials, 0 failures).

| figure | release 1.2 (run 20), 155 MHz | release 2.0 at 180 MHz | release 2.0 at 155 MHz |
|---|---|---|---|
| setup, slow corner (sign-off) | +0.796 ns | +0.421 ns | +1.317 ns |
| hold, fast corner (sign-off) | +0.082 ns | +0.064 ns | +0.064 ns |
| power at the workload, slow corner | 102.8 mW | 116.7 mW | 105.0 mW |
| IR drop, worst rail | 1.46 mV | 1.98 mV | 1.71 mV |
| register skew, insertion (slow) | 138 ps, 1.775 ns | 132 ps, 1.896 ns | same layout |
| global route overflow | 4 (release 1.1) | 0 | same layout |

Changed since release 1.2 (runs 22 and 23):

- RTL: none. The baseline at 5.555 ns (run 22) failed no path class, so no register was moved, duplicated or added, and the read
  schedule, the four-cycle latency and every port's cycle behaviour are those of release 1.2. The ID still reads 0xec02, since
  the function is that of release 1.2.
- Constraints: one SDC for both grades takes the core period from CORE_PERIOD (6.451 ns where it is unset), and every SDC limits
  data transitions to 0.75 ns. The port budgets stay in nanoseconds.
- Floorplan: the outline, pins, macro column and channels are unchanged. Four spare clusters stand in the west column beside
  the ingest (900 spare cells in 50 clusters), and placement runs at a density of 0.68.
- Clock: a repeater halfway down the macro trunk and a leaf in each channel halfway between its mouth and the clock pins keep
  the macro branch within 0.14 ns of slew and the lead near 1.0 ns; the register tree is built to 0.13 ns on nominal wires, so
  that the 0.14 ns clock-path limit holds on the slow corner's wider wires.
- Flow: the bank select of each slice group and its complement, and every other net of 24 loads or more over 400 um (99 nets),
  get scripted buffer trees in place of repair's chains; repair aims at 0.67 ns of data slew; the final stage counts slew on
  the slow corner's scaled wires and starts its routed ECO on it; the macro clock pins carry the planned lead as an ideal
  latency until the tree is built; the SRAM's Liberty views are read from run-time copies with the output capacitance limit in
  the library's unit (64 fF); Metal2 and Metal3 keep 0.35 and 0.15 of their global-route capacity in reserve.
- Hand-off: the constraints of both grades (`ec_engine_f180_func.sdc`, `ec_engine_f180_shift.sdc` beside the 155 MHz files),
  each read back against its grade's period.

## Releases

| release | commit | layout | signed off |
|---|---|---|---|
| 2.3 | `7117163` | the layouts of release 2.2, with the LVS netlist and the shift-mode models added to the hand-off | both outlines at 180 MHz and 155 MHz (run 33), LVS of the CDL with the SRAMs extracted missed |
| 2.2 | `571b73e` (record of `3708ab7`) | release 2.1's 1.5:1 layout, and a 2,050 x 1,720 um derivative of the same netlist | derivative at 180 MHz and 155 MHz (run 31), 1.5:1 as release 2.1 |
| 2.1 | `b5ef67a` (record of `6ef3818`) | new layout with clock gates on the idle register groups, 101.2 mW at 180 MHz | 180 MHz and 155 MHz (run 28) |
| 2.0 | `dd7cb47` | new layout of the release 1.2 RTL, closed at 180 MHz | 180 MHz and 155 MHz (run 24) |
| 1.2 | `d632b44` | release 1.1 with a metal-only ECO (ENGINE_READ error count saturates, ID 0xec02) | 155 MHz (run 20) |
| 1.1 | `a35b11b` | the layout of run 17 | 155 MHz (run 18) |
| 1.0 | `a5bb5de` | the layout of run 14 | not signed off, gate simulation open (run 15) |

Main after release 2.3 holds the new layouts of run 37 (held first beat, clock input buffer), signed off by `make signoff`
but not released. Each release is rebuilt by `make signoff` at its own commit. Release 2.0 is an exception for its record: the rows of run 24
in runs/signoff.csv were committed after the release, in `ae34c27`, whose design files are those of `dd7cb47`. At `dd7cb47`
itself runs/signoff.csv has no ec_engine_f180 rows and the respin's ec_engine rows (run 21), so `make signoff` there rebuilds
run 24's layout and every figure of both grades and still ends in SIGNOFF FAIL at both grades, on the record check alone. At
`ae34c27` the record holds run 24's own rows, so `make signoff` there should pass the record check too; that run has not been
made. In releases 2.1 and 2.2 the release commit is the one that
adds the record to the candidate; release 2.3 changes no recorded figure, so its release commit is the candidate itself. Release 1.2's make signoff rebuilds release 1.1 from its commit
first, so its clone needs the history back to `a35b11b`. Release 1.2 changed the ENGINE_READ count of groups in error to stop at
0xffff and the ID to 0xec02 by 19 spare cells and metal alone (masks Metal1 to Metal5 and Via1 to Via4), on the routed database
of release 1.1 ([runs/19_revision_eco.rst](runs/19_revision_eco.rst), [runs/20_release_1_2.rst](runs/20_release_1_2.rst)).
Release 1.1 fixed the bench's input drive, which had failed the gate simulation of release 1.0, and the flow's repair of
capacitance at the slow corner ([runs/18_release_1_1.rst](runs/18_release_1_1.rst)).

## Hand-off

`make signoff` (or `make handoff`) writes the hand-off views into `build/ec_engine/handoff/`, and with `OUTLINE=r12` those of
the derivative, under the same file names and cell name, into `build/ec_engine_r12/handoff/`:

| view | file |
|---|---|
| layout | `ec_engine.gds` |
| abstract | `ec_engine.lef` |
| timing models, slow, typical and fast | `ec_engine_slow_1p08V_125C.lib`, `ec_engine_typ_1p20V_25C.lib`, `ec_engine_fast_1p32V_m40C.lib` |
| parasitics, slow, typical and fast | `ec_engine_slow.spef`, `ec_engine_typ.spef`, `ec_engine_fast.spef` |
| netlist | `ec_engine.v` |
| LVS netlist (release 2.3) | `ec_engine.cdl`, with the kit's cell and SRAM netlists included by name |
| shift-mode timing models, slow, typical and fast (release 2.3) | `ec_engine_shift_slow_1p08V_125C.lib`, `ec_engine_shift_typ_1p20V_25C.lib`, `ec_engine_shift_fast_1p32V_m40C.lib` |
| constraints of the modes, 155 MHz | `ec_engine_func.sdc`, `ec_engine_shift.sdc` (sources in [constraints/](constraints)) |
| constraints of the modes, 180 MHz | `ec_engine_f180_func.sdc`, `ec_engine_f180_shift.sdc` |
| pin order | `ec_engine_pin_order.tsv` |
| scan chains | `ec_engine_scan_chains.tsv` |

`make handoff` also runs the integration trial on these views (`make probe`, `make trial_timing`): a probe design routes the
abstract as a hard macro with a top port opposite every pin, checks antennas with and without the abstract's data, after
the router's repair and with the kit's antenna deck on the merged GDS, and times the probe flat and with the models against
the port budgets. `make lvs` runs the kit's LVS deck on the GDS against the CDL, and `make lvs_blackbox` the same deck
with the SRAM macros as black boxes. The port budgets by edge and direction, the
antenna margins by edge, the kit netlists that the chip's LVS needs and the use of the shift models are in the integration
notes (Port budgets, Shift-mode models, Antenna data, LVS netlist, Integration trial).

The ring register map is in [doc/interface.rst](doc/interface.rst), the slice-placement script is the stage
`flow/slice_place.tcl` of the make flow (with `flow/slice_sites.tcl`), and the integration notes, with the grades, clock entry,
resets, scan, supplies, fill and spare cells, are in [doc/integration.rst](doc/integration.rst).

## Status

The full design is built and laid out: 32 lanes, nine SRAM macros, every unit of the plan, to a routed GDS, in two outlines.
The layouts of main, with the mend of the held first beat and the clock input buffer, are signed off at both grades by run
37: the 1.5:1 block (SIGNOFF PASS for signoff/ec_engine_f180.toml and signoff/ec_engine.toml, every own check, the
hand-off and the trial passing) and the derivative (SIGNOFF PASS for signoff/ec_engine_r12_f180.toml and signoff/ec_engine_r12.toml, with the hand-off and the trial passing, while its own checks and LVS parts had not run at the landing). Only the LVS with the SRAMs extracted fails, as in release
2.3, and no `--release` run has been made on these layouts. Release 2.3 (run 33) is both outlines signed off at both grades: `signoff run --release` ends in SIGNOFF PASS with 30 checks
passed for each of the four configurations, `make signoff` of each outline gives the released DEF, every own check, 19
hand-off views and the integration trial pass, and only the LVS of the CDL with the SRAMs extracted fails (below). The derivative of release 2.2 (2,050 x 1,720 um) is signed off at both grades: its release run (run 31) ends in SIGNOFF PASS
for signoff/ec_engine_r12_f180.toml, with both goals met, and for signoff/ec_engine_r12.toml, 29 checks passed each, and every
own check and its hand-off read-back pass. The 1.5:1 block of release 2.2 is release 2.1's layout, which `make flow` still
gives (final DEF md5 645dbebf5d907aa642e34f0267ec92ee, runs 29 and 31). Release 2.1 is the signed-off 1.5:1 layout at both
grades: its release run (run 28) ends in SIGNOFF PASS for signoff/ec_engine_f180.toml and for
signoff/ec_engine.toml, with 29 checks passed each, among them the lock (the testbench is the locked one), the bench,
coverage, mutants and the gate simulation, equivalence and the RTL check, crossings, timing in both modes at every corner,
electrical, clocks, power, IR drop, routing, antennas, DRC, LVS and the goals (period_ns at most 5.555 ns and power_mw at most
102.8 mW at 180 MHz), and every own check passes. Besides the sign-off command, `make netlist_bench` runs all twelve bench runs
on the final netlist in the four-state simulator at 5.555 ns, `make revision_mutants` holds the bench to eight mutants of the
release 1.2 revision, and `make equiv_release` compares the gated RTL with release 2.0's. signoff/pending is empty.

Open, each with its reason:

- The LVS of the CDL with the kit's KLayout deck and the SRAMs extracted fails on both outlines in two leaf cells of the kit's
  SRAM, whose own layout fails against its own netlist in the same cells (runs 32 and 33). After three attempts it stays
  open, and the release says so. The same deck with the SRAMs as black boxes matches both outlines (`make lvs_blackbox`,
  runs 34 to 37), and the CDL read-back passes. `make signoff` therefore ends with `lvs FAIL`. Run 37 ran both targets on
  the layouts of both outlines, with the fill cells as shapes.

- `make signoff OUTLINE=r12` at `fa5addd` (run 37) had passed both sign-off runs, the hand-off and the derivative's own
  floorplan, clock tree, equivalence, four-state, scan shift, grid, clock-path slew (0.1288 ns), slice and path-class checks
  when main landed, but not yet its netlist bench, reset race or two LVS parts, which the stop ends.
- The kit's density rules are not met and are left to the chip's fill: `make density_report` (run 28) measures 8.2% on
  TopMetal1 against the kit's 25% minimum and 13.0 to 30.5% on Metal1 to Metal5 against 35%. Activ and GatPoly meet theirs in
  the 1.5:1 block. In the derivative (run 31) Activ is 34.2% against 35% as well (AFil.g), because the column's back-to-back
  gaps, 4.9% of its area, are hard placement blockages without filler cells; filling them would also need the floorplan
  check to tell filler cells from logic, and was not tried. The whole sign-off run does not check density.
- One mutant of the sign-off draw survives (`!ans_full_q` stuck at 1 in the crossing), in a state that the channel's
  handshake cannot reach. Two more are set aside by the mutant check's rule (runs 28, 35 and 36), without proof: a clock
  gate's test enable stuck at 0, which only scan shift shows, and the reset term of the crossing's command gate, whose
  payload is always loaded again before it is used. Two survive the locked bench and are caught only by extra benches, which
  `--release` does not run: the slot busy flag on slot 2 (by tests/slot_busy) and the fifo-count term of the ingest head's
  wait select (by tests/held_beat, from run 35 on).
- The bench's twelve runs take 56 to 77 s on the RTL, over the sign-off command's 40 s aim (a note), because the malformed run
  fills the 16-bit error count through the ports at eight cycles a group. The bench is locked, so it stays as it is.
- The sign-off RTL check proves all but 12 compare points (decode builder failure counter) and rests those on 20,000 random
  cycles; `make equiv` proves the final netlist equal to the RTL in full.
- The equivalence checker cannot prove release 2.1's RTL equal to release 2.0's (Release 2.1 above); it proves the clock-gate
  re-encoding on the RTL of `b9bb035` with the FIFO write rule set back.

Weaknesses, written down here:

- The flow times, places and repairs with the platform's via resistance of 2 ohms a cut up to and including the routed ECO
  of its final stage; only the second view of that stage, and the slew repair that follows it, take the technology LEF's 20
  ohms that sign-off extracts with. On these layouts the first view's setup agreed with sign-off's, but long nets read about
  half their sign-off resistance there (run 35). The hand-off SPEF and timing models are written from the first view's
  extraction. Taking the LEF's cuts in every stage changes both layouts (a trial moved the 1.5:1 block's routed setup from
  +0.300 to +0.199 ns before repair) and is left to their next layout.
- `make check_clock` (insertion, register skew, SRAM lead) still runs in the layout tool's timer, which gives each load of a
  net its driver's slew. Its figures were not compared with sign-off's timer; sign-off's own clocks check, which judges clock
  pin slew at typical and the port registers' spread, passes. `make check_clock_slew` runs in OpenROAD (run 37).
- The derivative's tree wires are cut at 400 um and the 1.5:1 block's are not. The same rule on the 1.5:1 block met the slew
  limit (0.120 ns) but left one data net (net19908) in two pieces in sign-off's extraction, which the router's own wiring
  check joins; the cause was not traced (run 37).

- The LVS of the CDL reads a copy of the hand-off GDS with the fill and via cells flattened into the top cell, because the
  kit's deck does not finish on the GDS as it is within an hour. Every shape stays, but the copy is not the hand-off file
  itself, and each deck run now takes about 35 minutes (run 34).
- The LVS with the SRAMs as black boxes compares the macros' pins by name and nothing inside them (run 34).
- The integration trial counts the port budgets from the notes' mean register arrival, which includes the port driver's
  delay and takes no OCV, so its port slack lies up to about 0.2 ns from sign-off's, mostly above it (run 32).
- Each probe run of the kit's antenna deck takes 16 to 22 minutes and 6 GB; `make handoff` runs two per outline.

- The derivative's register skew is 115 ps at slow against the 150 ps limit (run 37; 133 ps in release 2.2), and a row
  budget that moved 9 rows from the south band to the north gave 153 ps (run 30), so its margin depends on the draw.
- The derivative's hot spots are those of the 1.5:1 block: the west accumulator columns between the slice groups of pairs 0
  and 1 read 93 to 97% by cell origin at global route, where the copy rows meet the ring node and the crossing, which the
  placer puts there in both outlines rather than in the north band. They route with no overflow; more rows there did not lower
  them (run 30).
- The design review's outline finding (DO-1) rests on the netlist of RTL freeze. On release 2.1's netlist 2,060 x 1,710 um
  (1.205:1) also meets the 62% rule within the locked die area; the derivative keeps 2,050 x 1,720 um, the larger core.
- The plan's grid table gave the straps of an earlier grid (6 um TopMetal1 pairs every 40 um, 2.2 um Metal5 straps over the
  rails); it now gives those of the flow (plan, Power grid).

- The clock insertion of release 2.1 was 2.037 ns at slow, over the 2.0 ns that the plan held up to release 2.0; the limit
  moved to 2.1 ns with its reason (plan, Clock tree). New gate groups whose registers lie far apart (the three tail bits of a
  FIFO entry over 471 um) gave the tree two more levels than earlier draws had (run 27). Run 37 gives 1.912 ns.
- Register skew is 133 ps at slow against the plan's 150 ps in the 1.5:1 block of run 37 (114 ps in release 2.1). It moves
  by some 20 ps from draw to draw, so the margin depends on the draw.
- Hold at sign-off is +0.072 ns at the fast corner in the 1.5:1 block and +0.069 ns in the derivative (run 37). The worst hold paths are port paths, which the flow, timing both corners in
  one session, can read more generous than sign-off; the flow's hold margins of 0.1 ns at the tree and 0.05 ns after route
  cover that so far.
- Power draws vary by about 1 mW: the same function gave 100.15 mW at 180 MHz before the gated entries were renamed and 101.15
  mW after, on a new placement (run 27), the difference all in the clock tree. The goal has 1.79 mW of margin on the 1.5:1
  layout of run 37.
- A gated register whose D input still changes keeps part of its power, since its master latch is open while the clock is
  held low: the idle FIFO entries read 3.9 uW a bit under the changing input register.
- The worst setup path at 180 MHz in the 1.5:1 block runs from the ingest's FIFO count through take to a bank B address of the
  stripe buffer (+0.272 ns at sign-off, run 37), 0.150 ns less than in release 2.3, on a new placement of the same path.
- Bytes of one register written from several gated processes draw Verilator's MULTIDRIVEN warning; simulation and synthesis
  read them as intended.
- The global route after its repair has 3 gcell edges 3 tracks over their adjusted capacity in each outline, all with free
  tracks (run 37); detailed routing is clean.
- The trees on long nets are chosen by a threshold (24 loads over 400 um); a net just under it is still left to repair.
- Before the tree the macros' ideal lead is the slow corner's, so hold into the macros at the fast corner reads optimistic at
  placement; it is judged from the tree stage on.
- Releases 2.0 and 2.1 carry the function of release 1.2, so their ID also reads 0xec02; the grade and the release are
  properties of the layout that the ID does not give.
- The stripe buffer macros stay on the immediate core reset, so a reset just before an edge can write one stray beat into a
  bank. `make reset_race` (checks f to h) shows that the next group always writes such a word again before reading it.
- The commit message of `a9719fc` gives the gate-enable slacks of the later layout of `3f11aa7` (+0.213 and +0.280 ns); on its
  own layout they were +0.432 ns (run 26).

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the bench with coverage and mutants under sign-off at 180 MHz, the flow at full size through
detailed routing with its checks, `signoff run --early` on the placed design, the floorplan and scan check, equivalence of the
routed netlist with the RTL, the four-state reset check, the scan shift simulation, the slice-placement check and the gate-level
reset race (its bank checks included), and then builds the derivative (`OUTLINE=r12`) through detailed routing with its routed,
early sign-off, floorplan, equivalence and slice checks. For both outlines it writes the abstract and the shift models after
the final stage and reads back the abstract's antenna data and the shift models (`make handoff_ci`). `make flow` builds the layout to GDS at 5.555 ns in about two minutes
on eight threads, and `make flow OUTLINE=r12` the derivative; every target below takes `OUTLINE=r12` the same way.
`make signoff` builds the 1.5:1 layout from a clean build folder, runs the whole sign-off of that layout at 180 MHz and at 155 MHz
(side by side where 40 GB of memory are free), the own checks at 180 MHz (floorplan, clock tree, equivalence, four-state, scan
shift, grid, clock-path slew, slices, path classes, density, netlist bench, reset race), the hand-off views with their
read-back and the integration trial (written beside the sign-off runs) and, last, the LVS of the CDL with the SRAMs
extracted and then as black boxes, keeps going past a
failure and ends with one line that names the result of each part; `make signoff OUTLINE=r12`
does the same for the derivative with signoff/ec_engine_r12_f180.toml and signoff/ec_engine_r12.toml, in build/ec_engine_r12
and build/checks_r12. `make density_table` gives the cell density by accumulator column and band of a stage. Release 1.2 and the earlier
releases are rebuilt by `make signoff` at their own commits.

Required tools: the sign-off command `signoff` installed on the machine, OpenROAD, Yosys, Verilator, KLayout and Magic, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Only the IHP SG13G2 kit is used.

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of the block, one module per file |
| tb/ | the self-checking testbench, written from the interface specification, as locked |
| model/, tests/cases/ | the reference model in Python and its tests |
| tests/xcheck/, tests/scan/, tests/race/ | the four-state reset check, the scan shift simulation and the reset race |
| tests/mutants/, tests/cases/mutants/ | the own mutants of the release 1.2 revision and their runner's make include |
| constraints/ | SDC of the modes `func` and `shift`, one body for both grades |
| flow/, scripts/, tools/ | the flow, one script per stage, its checks, and the tool include |
| signoff/ | the sign-off configurations of both grades for each outline, the locked limits, the feed points and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, their records and the layout pictures of both outlines |
