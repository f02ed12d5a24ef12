# ec_engine

ec_engine is the striped erasure-coding engine of a radiation-tolerant satellite mass-memory controller: Cauchy Reed-Solomon
over GF(2^8) modulo x^8+x^4+x^3+x^2+1, with up to 32 strips a stripe and up to eight parities. Groups of strips enter as 256-bit
AXI4-Stream beats on the west edge, are held in a ping-pong stripe buffer of eight 256x64 SRAMs, and are read offset by offset
into 32 byte lanes of eight bit-matrix multiply-accumulators each. Encode, delta update and rebuild use the one datapath with the
coefficients of one of eight matrix slots in a ninth SRAM. Results leave on the east edge at one 256-bit beat per cycle. A 16-bit
register ring on its own clock loads the coefficients and starts the sequential build of decode slots. The block is hardened flat
on IHP SG13G2 at 155 MHz. Release 1.2 is the routed layout of release 1.1 with a metal-only ECO, in which the ENGINE_READ count
of groups in error stops at 0xffff and the ID reads 0xec02.

<img src="runs/layout.png" width="460" alt="routed layout of ec_engine">

## Targets and results

Figures come from run 20, release 1.2 at commit `d632b44`, unless a row says otherwise. The RTL was frozen at commit `2cd9fca`
and changed after it for the two faults of the second design review (commits `b65edd2` and `24af7f0`), on the same outline, and
for the revision of release 1.2 (commit `19ba8bd`), which reached the layout as an ECO.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV | 6.451 ns (155 MHz) | setup slack +0.796 ns | sign-off slack |
| hold, slow and fast corners | >= 0 | +0.082 ns (fast) | sign-off slack |
| ring clock / scan shift | 20 ns / 40 ns | met in both modes | sign-off slack |
| sustained throughput, 24+8 encode | 1 beat per cycle | 1.000 | bench `+test=workload` |
| throughput with n = k, 8+8 encode, and delta update | 1 beat per cycle | 1.000 and 1.000 | bench `+test=encode`, `+test=delta`, sign-off goals |
| latency, last read of an offset to its first beat | <= 9 cycles | 4 | bench encode, delta, rebuild, model |
| decode build, eight failures | <= 4,000 cycles | 706 | bench `+test=decode` |
| cells | about 92,000 estimated | 71,887 synthesized at 32 lanes (the maximum) for release 1.1, whose cells release 1.2 keeps; 71,798 in the resynthesized netlist of the revision (66,666 logic cells) | run 18, sign-off size |
| die | 1.5:1, long side east-west | 2,300 x 1,535 um (3.53 mm2), the outline at RTL freeze | sign-off goals |
| starting utilization | 62% | 61.9% with the 0.04 mm2 clock and hold allowance (`make outline`), 66.7% final with spares | sign-off placement |
| clock insertion / register skew | <= 2.0 ns / <= 150 ps | 1.775 ns / 138 ps at slow | `make check_clock` |
| SRAM clock lead | 0.85 to 1.15 ns | 0.979 to 1.045 ns at slow | `make check_clock` |
| clock-path slew, every tree pin | <= 0.14 ns (plan, from the skew budget) | 0.112 ns at slow, at the macro clock root | `make check_clock_slew` |
| slice placement | no register over two rows | 0 rows | `make check_slices` |
| static IR drop per rail | <= 2% (21.6 mV) | 1.46 mV (0.13%) on VSS, 1.22 mV on VDD, at 102.8 mW (estimate) | sign-off ir, power |
| DC current per grid segment | technology LEF limits | 38% of the Metal1 limit at worst | `make check_grid` |
| slew, capacitance, fanout | Liberty limits | worst load 255 fF of 300 fF at slow | sign-off electrical |
| routing | Metal1 to Metal5, no violation | 0 violations | sign-off routing |
| DRC and LVS | clean | clean, with the kit's extra rules; density rules not met (metal left to the chip's fill) | sign-off drc, lvs, `make density_report` |
| reset near a clock edge, each flip-flop cleared before or after it | no wrong SRAM word, command, answer or result beat | 0 of 6,554 trials | `make reset_race` |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC, pin order, scan chains | 13 views read back | `make eco_handoff` in `make signoff` |

## Release 1.2

Release 1.2 is commit `d632b44`, built and checked on 2026-12-26 by `make signoff SIGNOFF_FLAGS=--record` from a fresh clone
and an empty build folder (run 20 in [runs/](runs/README.rst), 64 minutes). That one run rebuilt release 1.1 from its commit
`a35b11b` and held its DEF to the released checksum, synthesized the changed RTL, applied the ECO to the released routed
database, ran the whole sign-off of the ECO layout (signoff/ec_engine_eco.toml) with the kit's extra DRC rules, every own check
on the ECO layout and the mask list, and wrote and read back every hand-off view. It ended in **SIGNOFF PASS** with 30 checks
passed, frozen among them, and every own check and the hand-off read-back passed, so release 1.2 is signed off.
`signoff run signoff/ec_engine_eco.toml --release` on the same layout also ended in SIGNOFF PASS, with 31 checks passed, the
record check among them (21 of 21); its DRC ran the kit's main rules only, its own choice above 10,000 cells, and the extra
rules ran clean in the `make signoff` run ([runs/20_release_1_2.rst](runs/20_release_1_2.rst)).

Changed since release 1.1 (DR-32, [runs/19_revision_eco.rst](runs/19_revision_eco.rst)):

- The ENGINE_READ count of groups in error stops at 0xffff until the next core reset, so it never reads lower than the true
  count; the count of groups completed still wraps. ID reads 0xec02. Ports, the ring protocol, throughput, latency and the
  decode build are unchanged.
- The change is a metal-only ECO on the routed database of release 1.1 (`make eco`, `eco/patch.tcl`). It joins 19 spare cells
  by metal: ten two-input NAND (eight nand2, two a21oi), four nor2, two and2 and one o21ai for the all-ones detect of the
  error count in centre clusters 2, 6 and 7, and an and2, a mux2 and an or2 for the ID in lane cluster 1
  ([doc/integration.rst](doc/integration.rst), Spare cells). No cell is added, removed, moved or resized (sign-off frozen: 0,
  0, 0, 0, with 56 nets rerouted), and 809 of the 828 spare cells are left.
- The masks that change are Metal1 to Metal5 and Via1 to Via4 (`make mask_list`); every base layer, Activ and GatPoly among
  them, is as in release 1.1:

| mask | shapes removed | shapes added |
|---|---|---|
| Metal1 | 100 | 183 |
| Via1 | 81 | 122 |
| Metal2 | 437 | 565 |
| Via2 | 115 | 195 |
| Metal3 | 253 | 457 |
| Via3 | 20 | 76 |
| Metal4 | 33 | 178 |
| Via4 | 0 | 39 |
| Metal5 | 0 | 68 |

- Timing against release 1.1, by sign-off: setup +0.796 ns at the slow corner (release 1.1 +0.796 ns) and hold +0.082 ns at the
  fast corner (+0.082 ns). The worst path is still the decode builder's; the patch's own worst path, failed_q[14] to
  failed_q[15] through the all-ones detect, meets by +0.915 ns in the flow's timing.
- The bench's malformed run fills the error count through the ports (65,826 groups), which takes the twelve RTL runs from
  12.7 s to 44.9 s, over the sign-off command's 40 s aim (a note, not a failure).

## Release and respin

| layout | what it is | built by | signed off by |
|---|---|---|---|
| release 1.2 | release 1.1 rebuilt from commit `a35b11b`, then `eco/patch.tcl` by spare cells and metal | `make release_1_1 eco eco_gds` into `build/ec_engine_eco/` | `make signoff`, signoff/ec_engine_eco.toml |
| respin | the current RTL built from scratch, a new draw of every layer | `make flow` into `build/ec_engine/`, and CI | `make signoff_respin`, signoff/ec_engine.toml (SIGNOFF PASS, run 21) |

The ECO's equivalence check and gate simulation compare the ECO layout with the respin's synthesized netlist, which is the
changed RTL. Release 1.1 stays buildable from its commit (`make release_1_1`, or `make signoff` at `a35b11b`).

## Release 1.1

Release 1.1 is commit `a35b11b`, built and checked on 2026-12-25 by `make signoff SIGNOFF_FLAGS=--record` from a fresh clone
and an empty build folder (run 18 in [runs/](runs/README.rst), 50 minutes). That one run rebuilt the layout to GDS, ran the
whole sign-off with the kit's extra DRC rules, every own check and the density report, and wrote and read back every hand-off
view. It ended in **SIGNOFF PASS** with 29 checks passed, and every own check and the hand-off read-back passed, so the block
is signed off. `signoff run --release` on the same layout also ended in SIGNOFF PASS, with 30 checks passed, the
record check among them; its DRC ran the kit's main rules only, its own choice above 10,000 cells, and the extra rules ran
clean in the `make signoff` run ([runs/18_release_1_1.rst](runs/18_release_1_1.rst)).

Changed since release 1.0:

- The bench drives every input of the block from processes of its top module, never through the virtual interface that its
  classes write, which the sign-off simulator does not always follow. The gate simulation, open in release 1.0 and then put
  down to the sign-off command, passes all runs on both netlists, and the FIGURE lines, coverage and mutants are unchanged
  (run 16).
- The flow repairs capacitance against the slow corner's limit as sign-off reads it, on the nets that the slow corner's wider
  wires would break, and the final stage's ECO also acts on such nets (run 17). The layout is a new draw from placement on:
  setup +0.796 ns against +0.899 ns, the worst load 85% of its limit.
- The locked cell ceiling is 144,000, twice the planned size, and the pending list is empty.

## Release 1.0

Release 1.0 is commit `a5bb5de`, built and checked on 2026-12-25 by `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
and a clean build folder (run 15, 48 minutes). It ended in SIGNOFF OPEN with 28 checks passed and the gate simulation open, so
it was not signed off, and `signoff run --release` failed on the gate simulation alone. The gate simulation failed the ring run
because of the bench's input drive, and not, as release 1.0 stated, because of the sign-off command
([runs/15_release_1_0.rst](runs/15_release_1_0.rst), run 16).

## Hand-off

The hand-off views of release 1.2 are written by `make signoff` (or `make eco_handoff`) into `build/ec_engine_eco/handoff/`,
and those of the respin by `make signoff_respin` (or `make handoff`) into `build/ec_engine/handoff/`:

| view | file |
|---|---|
| layout | `ec_engine.gds` |
| abstract | `ec_engine.lef` |
| timing models, slow, typical and fast | `ec_engine_slow_1p08V_125C.lib`, `ec_engine_typ_1p20V_25C.lib`, `ec_engine_fast_1p32V_m40C.lib` |
| parasitics, slow, typical and fast | `ec_engine_slow.spef`, `ec_engine_typ.spef`, `ec_engine_fast.spef` |
| netlist | `ec_engine.v` |
| constraints of the modes | `ec_engine_func.sdc`, `ec_engine_shift.sdc` (sources in [constraints/](constraints)) |
| pin order | `ec_engine_pin_order.tsv` |
| scan chains | `ec_engine_scan_chains.tsv` |

The ring register map is in [doc/interface.rst](doc/interface.rst), the slice-placement script is the stage
`flow/slice_place.tcl` of the make flow (with `flow/slice_sites.tcl`), and the integration notes, with clock entry, resets, scan,
supplies, fill and spare cells, are in [doc/integration.rst](doc/integration.rst).

## Status

The full design is built and laid out: 32 lanes, nine SRAM macros, every unit of the plan, to a routed GDS. Release 1.2 is the
signed-off layout: its whole sign-off run (run 20) ends in SIGNOFF PASS with 30 checks passed, among them the lock, the bench,
coverage, mutants and the gate simulation, equivalence and the RTL check, crossings, the frozen check against release 1.1,
timing in both modes at every corner, electrical, clocks, power, IR drop, routing, antennas, DRC, LVS and the goals, and every
own check passes. Besides the sign-off command, `make netlist_bench` runs all twelve bench runs on the final
netlist in the four-state simulator, `make eco_check` holds the ECO netlist to the resynthesized one register by register, and
`make revision_mutants` holds the bench to eight mutants of the revision. signoff/pending is empty.

Open, each with its reason:

- The kit's density rules are not met and are left to the chip's fill: `make density_report` (run 20) measures 8.2% on
  TopMetal1 against the kit's 25% minimum and 13.1 to 30.6% on Metal1 to Metal5 against 35%; Activ and GatPoly meet theirs.
  The whole sign-off run does not check density.
- One mutant of the sign-off draw survives (`!ans_full_q` stuck at 1 in the crossing), in a state that the channel's
  handshake cannot reach.
- The global route of release 1.1 ended four tracks over the adjusted capacity on four gcell edges, all with free tracks, and
  detailed routing is clean.
- The worst paths are weak drivers on long wires that repair leaves alone while they meet timing: a coefficient service byte
  register into the decode builder (+0.796 ns at sign-off), and in release 1.0 the bank select into the lane data registers.
- The bench's twelve runs take 44.9 s on the RTL, over the sign-off command's 40 s aim, because the malformed run fills the
  16-bit error count through the ports at eight cycles a group (3.4 ms of simulated time).
- The respin (`make flow`, the current RTL from scratch) is not a release. Its whole sign-off at commit `d632b44` ends in
  SIGNOFF PASS with every own check passing (run 21, setup +0.472 ns, hold +0.083 ns, 103.4 mW), on a new draw whose worst
  path, the ingest's FIFO count into a stripe-buffer write data register, has 0.32 ns less slack than release 1.2, and whose
  global route ends 15 tracks over the adjusted capacity on 15 gcell edges, all with free tracks.

Weaknesses, written down here:

- The ECO changes nine masks, Metal1 to Metal5 and Via1 to Via4. Holding Metal1 and Metal5 by keeping the patch's nets on
  Metal2 to Metal4 was not tried.
- The sign-off frozen check's `layers` key names the layers that must stay as released, so the ECO configuration holds
  TopVia1 and TopMetal1 there and the changed layers are given by `make mask_list`. Its `except` list names the four cells
  whose input pin moves to a spare's output as well as the 19 spares, since the netlist item reports each cell whose
  connections change.
- The SRAM's Liberty gives its output capacitance limit as 6.4e-14 in picofarads, which the flow reads as almost zero and
  sign-off as 64 fF, so the flow counts the 576 SRAM outputs as over their limit and cannot act on them (run 17).
- The sign-off RTL check proves 37,675 of 37,687 compare points and rests the other 12 (decode builder failure counter) on
  20,000 random cycles; `make equiv` proves the final netlist equal to the RTL in full.
- The stripe buffer macros stay on the immediate core reset, so a reset just before an edge can write one stray beat into a
  bank. `make reset_race` (checks f to h) shows that the next group always writes such a word again before reading it.
- Spare cells stand in the lanes, the centre band and the north band, and none in the west column, so a fix to the ingest must
  reach a cluster through a channel.

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the bench with coverage and mutants under sign-off, the flow at full size through detailed
routing with its checks, `signoff run --early` on the placed design, the floorplan and scan check, equivalence of the routed
netlist with the RTL, the four-state reset check, the scan shift simulation, the slice-placement check and the gate-level
reset race (its bank checks included). `make flow` builds the layout to GDS in about a minute and a half on eight threads.
`make signoff` builds release 1.2 from a clean build folder (release 1.1 from its commit, the synthesis of the current RTL, the
ECO and its GDS), runs the whole sign-off of the ECO layout, the own checks (floorplan, clock tree, equivalence, four-state,
scan shift, grid, clock-path slew, slices, path classes, density, netlist bench, reset race, the ECO netlist check and the
mask list with its self-test) and the hand-off views with their read-back, keeps going past a failure and ends with one line
that names the result of each part. `make signoff_respin` does the same for the respin, from `make flow`. The clone needs the
history back to commit `a35b11b`.

Required tools: the sign-off command `signoff` installed on the machine, OpenROAD, Yosys, Verilator, KLayout and Magic, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Only the IHP SG13G2 kit is used.

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of the block, one module per file |
| tb/ | the self-checking testbench, written from the interface specification |
| model/, tests/cases/ | the reference model in Python and its tests |
| tests/xcheck/, tests/scan/, tests/race/ | the four-state reset check, the scan shift simulation and the reset race |
| tests/mutants/, tests/cases/mutants/ | the own mutants of the revision and their runner's make include |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/, scripts/, tools/ | the flow, one script per stage, its checks, and the tool include |
| eco/ | the patch of release 1.2 on the routed database of release 1.1 |
| signoff/ | the sign-off configurations of release 1.2 and the respin, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, their records and the layout picture |
