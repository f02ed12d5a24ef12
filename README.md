# ec_engine

ec_engine is the striped erasure-coding engine of a radiation-tolerant satellite mass-memory controller: Cauchy Reed-Solomon
over GF(2^8) modulo x^8+x^4+x^3+x^2+1, with up to 32 strips a stripe and up to eight parities. Groups of strips enter as 256-bit
AXI4-Stream beats on the west edge, are held in a ping-pong stripe buffer of eight 256x64 SRAMs, and are read offset by offset
into 32 byte lanes of eight bit-matrix multiply-accumulators each. Encode, delta update and rebuild use the one datapath with the
coefficients of one of eight matrix slots in a ninth SRAM. Results leave on the east edge at one 256-bit beat per cycle. A 16-bit
register ring on its own clock loads the coefficients and starts the sequential build of decode slots. The block is hardened flat
on IHP SG13G2 at 155 MHz.

<img src="runs/layout.png" width="460" alt="routed layout of ec_engine">

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` at commit `030b705`: a clean rebuild to GDS, the whole sign-off run
with the kit's extra DRC rules (SIGNOFF OPEN, 28 checks passed, the record check not applicable in a run that records) and the
project's own scripts named in the rows, on one layout, in 41 minutes. That run wrote runs/signoff.csv (run 13 in
[runs/](runs/README.rst)). The RTL was frozen at commit `2cd9fca` and changed after it only for the two faults of the second
design review (commits `b65edd2` and `24af7f0`), on the same outline.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV | 6.451 ns (155 MHz) | setup slack +0.594 ns | sign-off slack |
| hold, slow and fast corners | >= 0 | +0.064 ns (fast) | sign-off slack |
| ring clock / scan shift | 20 ns / 40 ns | met in both modes | sign-off slack |
| sustained throughput, 24+8 encode | 1 beat per cycle | 1.000 | bench `+test=workload` |
| throughput with n = k, 8+8 encode | 1 beat per cycle | 1.000 (also 5+5, 3+3, 1+1) | bench `+test=encode` |
| latency, last read of an offset to its first beat | <= 9 cycles | 4 | bench encode, delta, rebuild, model |
| decode build, eight failures | <= 4,000 cycles | 706 | bench `+test=decode` |
| cells | about 92,000 estimated | 71,887 synthesized at 32 lanes (the maximum), 66,800 logic cells in the final netlist | sign-off size |
| die | 1.5:1, long side east-west | 2,300 x 1,535 um (3.53 mm2), by the plan's rule at RTL freeze | `make outline` |
| starting utilization | 62% | 61.9% with the 0.04 mm2 clock and hold allowance, 60.7% placed at the start | `make outline`, `make check_floorplan` |
| clock insertion / register skew | <= 2.0 ns / <= 150 ps | 1.870 ns / 101 ps at slow | `make check_clock` |
| SRAM clock lead | 0.85 to 1.15 ns | 1.064 to 1.129 ns at slow | `make check_clock` |
| slice placement | no register over two rows | 0 rows | `make check_slices` |
| static IR drop per rail | <= 2% (21.6 mV) | 2.78 mV (0.26%) on VDD at 103.5 mW (estimate) | sign-off ir, power |
| DC current per grid segment | technology LEF limits | 33% of the Metal1 limit at worst | `make check_grid` |
| routing | Metal1 to Metal5, no violation | 0 violations | sign-off routing |
| DRC and LVS | clean | clean, with the kit's extra rules; density rules not met (metal left to the chip's fill) | sign-off drc, lvs, `make density_report` |
| reset near a clock edge, each flip-flop cleared before or after it | no wrong SRAM word, command or answer | 0 of 5,216 trials | `make reset_race` |

## Status

The full design is built and laid out: 32 lanes, nine SRAM macros, every unit of the plan, to a routed GDS. The whole sign-off
run ends in SIGNOFF OPEN, so the block is **not signed off**. 28 checks pass, among them the bench, coverage and mutants, equivalence
and the RTL check, crossings, timing in both modes at every corner, electrical, clocks, power, IR drop, routing, antennas, DRC
and LVS.

Open, as listed in [signoff/pending](signoff/pending):

- The sign-off gate simulation fails the bench's ring run on both netlists. Probes show that simulation leaving one gate of
  the ring node at an old value, while the RTL check proves the netlist equal to the RTL. The row is a fault of the command
  (`tool:`), and `make netlist_bench`, which runs all twelve bench runs on the final netlist in the four-state simulator, stands
  in and passes (runs 11 and 13). The row was tried again with signoff 1.6d and fails the same way.

Not run or not met, and written down here:

- The kit's density rules are not met and are left to the chip's fill: `make density_report` (run 13) measures 8.2% on
  TopMetal1 against the kit's 25% minimum and 14.6 to 30.5% on Metal1 to Metal5 against 35%; Activ and GatPoly meet theirs.
  The whole sign-off run does not check density.
- One mutant survives (`!ans_full_q` in the crossing), in a state that the channel's handshake cannot reach.
- Setup slack fell from +0.856 to +0.594 ns with the second review's fixes, and the wire length grew by 13%; the worst path is
  the planned lane data fanout, and the growth of the wire was not traced to a cause.
- The stripe buffer macros stay on the immediate core reset, so a reset near an edge may write a stray word into a bank while
  the reset is asserted. This is harmless by reasoning, since a core reset discards every group in the banks and each later
  group writes every word that it reads; `make reset_race` checks only the coefficient memory and the crossing, not the banks.
- The design is about 72,000 cells, not the estimated 92,000, with every unit at full size and the lanes at their maximum. The
  locked limit `cells = 184000` is twice the requirements' estimate; it stands as an own row in signoff/pending, and the size
  check passes at either figure.

`make handoff` builds the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes, pin
windows and scan chains) and reads each back. The integration notes are in [doc/integration.rst](doc/integration.rst).

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the bench with coverage and mutants under sign-off, the flow at full size through detailed
routing with its checks, `signoff run --early` on the placed design, the floorplan and scan check, equivalence of the routed
netlist with the RTL, the four-state reset check, the scan shift simulation, the slice-placement check and the gate-level
reset race. `make flow` builds
the layout to GDS in about a minute and a half on eight threads, and `make signoff` rebuilds everything from a clean build folder
and runs the whole sign-off and the own checks.

Required tools: the sign-off command `signoff` installed on the machine, OpenROAD, Yosys, Verilator, KLayout and Magic, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Only the IHP SG13G2 kit is used.

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of the block, one module per file |
| tb/ | the self-checking testbench, written from the interface specification |
| model/, tests/cases/ | the reference model in Python and its tests |
| tests/xcheck/, tests/scan/, tests/race/ | the four-state reset check, the scan shift simulation and the reset race |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/, scripts/, tools/ | the flow, one script per stage, its checks, and the tool include |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, their records and the layout picture |
