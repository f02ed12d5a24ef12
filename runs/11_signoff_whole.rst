Whole sign-off runs
===================

Three whole runs of ``signoff run signoff/ec_engine.toml -j 8`` were made on the routed layout. The first two decided fixes, and
the third, on the frozen design at commit 9e91508 with the outline of run 10, is the recorded one (``--record``,
runs/signoff.csv).

First run: one name for a net and a cell
----------------------------------------

Every check that reads the final netlist stopped in the netlist reader::

   ERROR rtl  yosys exited with 1: .../layout/final.v:275454: ERROR: Cannot add cell `\macro_clock_coef' because a signal
   with the same name was already created at .../layout/final.v:56786.7-56786.23!

The clock-tree stage named each buffer of the hand-built macro branch and its output net alike. The nets now take the suffix
``_out``. The routed layout is otherwise unchanged (setup +0.931 ns, hold +0.088 ns in the flow).

Second run: crossings and the ring run in gate simulation
---------------------------------------------------------

``crossings`` failed with 160 crossings and no ``[[crossing]]`` entry. The configuration now lists the request and acknowledge
synchronizers, the held command and answer payloads as qualified data, and the reset pins and reset-state levels, and the check
passes 8 of 8 items.

``gatesim`` failed the ring run on both netlists, from every start::

   fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL at 9013.700 ns: ring write of 0x0d (hops 1):
   header came out as 1 fe80

A header with hop count 1 must leave with hop count 0 (0x0080). Probes bound into the command's own build of the flattened
netlist showed the gate ~(ring_in_data[9] | ring_in_data[8]) still at 1 at the sampling edge, with ring_in_data[8] at 1 since the
falling edge before it. Hand evaluation of the netlist's cone gives the right value, the ``rtl`` check proves the netlist equal
to the RTL, the same flattened netlist driven from a plain module bench passes the same frames, and driving the bench's ring
inputs through a process of the interface did not change the result. The fault lies in that simulation, so the item stands in
signoff/pending with a ``tool:`` reason. ``make netlist_bench`` stands in: it runs all twelve bench runs on the final netlist in
the four-state simulator, and passes them all. It fails on a copy of the netlist with one input buffer moved to the next bit.

Note of 2026-12-25: the diagnosis above is wrong. The probes were right about the stale gate, but the cause was the bench,
whose classes wrote the ring inputs through the virtual interface, a case in which the simulator does not always evaluate the
logic that reads them again. The trial above with a process of the interface is not recorded in enough detail to say why it
did not help. With every input copied to the block by processes of the top module, the gate simulation passes all runs on
both netlists (run 16), and the ``tool:`` rows are gone.

Third run: the recorded figures
-------------------------------

::

   SIGNOFF OPEN ec_engine (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=70283 die_area_um2=3.5305e+06 ... power_mw=98.961 period_ns=6.451 setup_slack_ns=0.85616
   hold_slack_ns=0.035439

=================================  =======================  ==========================
figure                             value                    limit or target
=================================  =======================  ==========================
setup slack, func slow             +0.856 ns                >= 0
hold slack, func fast              +0.035 ns                >= 0
clock latency / skew (sign-off)    1.743 / 0.156 ns         checked by ``clocks``
port skew                          0.111 ns                 300 ps
IR drop                            1.687 mV (0.16%)         2% (21.6 mV)
power, workload at 155 MHz         98.96 mW                 estimate, zero-delay activity
router violations                  0                        0
DRC, LVS                           pass                     pass
=================================  =======================  ==========================

The run took 12.5 minutes on eight cores. Left out or unchecked: the kit's extra DRC rules and its density rules
(``[decks] extra_rules = false``, as at a release of a block over 10,000 cells), glitch power, and the inside of the SRAMs.
TopMetal1 covers about 8% of the block, under the kit's 25% minimum density, which is left to the chip's fill.
