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

Figures come from commit `COMMIT` unless a row says otherwise: the testbench and sign-off run `signoff run
signoff/ec_engine.toml` on the layout of `make flow`, and the project's own scripts named in the row.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV | 6.451 ns (155 MHz) | setup slack SETUP_SLOW ns | sign-off slack |
| hold, slow and fast corners | >= 0 | HOLD_FAST ns (fast) | sign-off slack |
| ring clock / scan shift | 20 ns / 40 ns | met in both modes | sign-off slack |
| sustained throughput, 24+8 encode | 1 beat per cycle | 1.000 | bench `+test=workload` |
| latency, last read of an offset to its first beat | <= 9 cycles | 4 | bench encode, delta, rebuild, model |
| decode build, eight failures | <= 4,000 cycles | 706 | bench `+test=decode` |
| cells | about 92,000 planned | 70,292 synthesized, SIZE_CELLS in the final netlist | `make synth`, sign-off size |
| die | 1.5:1, long side east-west | 2,270 x 1,510 um (3.43 mm2) | floorplan |
| starting utilization | 62% | 62.7% | `make check_floorplan` |
| clock insertion / register skew | <= 2.0 ns / <= 150 ps | 1.848 ns / 132 ps | `make check_clock` |
| SRAM clock lead | 0.85 to 1.15 ns | 1.032 to 1.114 ns | `make check_clock` |
| slice placement | no register over two rows | 0 rows | `make check_slices` |
| static IR drop per rail | <= 2% (21.6 mV) | IR_DROP | sign-off ir |
| routing | Metal1 to Metal5, no violation | 0 violations | sign-off routing |
| DRC and LVS | clean | DRC_LVS | sign-off drc, lvs |

## Status

STATUS_TEXT

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the bench with coverage and mutants under sign-off, the flow at full size through detailed
routing with its checks, `signoff run --early` on the placed design, the floorplan and scan check, equivalence of the routed
netlist with the RTL, the four-state reset check, the scan shift simulation and the slice-placement check. `make flow` builds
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
| tests/xcheck/, tests/scan/ | the four-state reset check and the scan shift simulation |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/, scripts/, tools/ | the flow, one script per stage, its checks, and the tool include |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, their records and the layout picture |
