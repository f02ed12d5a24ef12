Clock gates on the idle register groups
=======================================

Run 25 showed that the flops take 55.3 of the 116.7 mW of release 2.0 at 180 MHz, and that the groups behind an enable
multiplexer that change least still cost 5 to 7 uW a bit, because they are clocked on every edge. The RTL now puts these groups
behind clock gates (commit b9bb035), one sg13g2_slgcp_1 behind ece_clock_gate for at most eight registers, with its test enable
on scan_en. Each group's enable multiplexer is gone and its gate's enable is the group's present load condition:

- output queue entries: shift and the entry's write select (33 gates an entry);
- ingest FIFO entries: push and the entry's write pointer (34 gates an entry), and an entry is now written only on a push;
- strip table entries: strip write into the entry's bank and position, one gate per 5-bit entry;
- decode builder: build start (parameters and mask), setup (code size, parity failures, failure count), setup or pivot value
  (remaining columns), pivot pick or factor step (factors), write issue (write data);
- coefficient memory: command taken or synchronous reset (opcode, slot, index, argument, tag), dispatch, build done or reset
  (answer), group done or reset (engine counters);
- crossing payloads on the core side: command capture or reset, answer take without a drop.

That is 373 new gates. The synthesized netlist has 66,247 cells against 71,946, since about 5,700 enable multiplexers are gone,
and the same 11,622 registers.

Function
--------

The locked bench passed its 16 runs on the gated RTL with every figure as before (sustained, equal-group and delta rate 1.0,
latency 4, decode build 706 cycles, 65,826 saturation groups), in 58 s against 56 s. Coverage is 99.75% of lines and 98.82% of
branches. The mutant check drew a new set from the changed RTL and caught 28 of 30 and 18 of 20 (bars 26 and 14); its survivors
are listed in the README. ``make equiv`` proved the final netlist equal to the gated RTL (EQUIVALENT).

Power
-----

The first layout of the gated RTL, built by the flow as it stood (no other change), gave at 180 MHz::

   figures: power_mw=100.35 period_ns=5.555 setup_slack_ns=0.24242 hold_slack_ns=0.079948

The same split for each register group (``scripts/power_groups.py`` with the sums of run 25) before and after, at 180 MHz,
with the gates of each group counted beside it, shows PR-1 of the design review. The after column is the layout below with the
gate move (the same RTL, 100.34 mW), which changed no group by more than 0.05 mW.

=============================== ====== ========== ========== ============ ========= ==================
group                           bits   release    gated,     gates        change    loads per cycle
                                       2.0        registers  (cells, mW)            (gate open rate)
=============================== ====== ========== ========== ============ ========= ==================
output queue entries            1,320  7.21 mW    0.75 mW    165, 0.37    -6.08 mW  0.021 each
ingest FIFO entry 0             267    1.90 mW    1.04 mW    68, 0.14     -1.45 mW  0 (both entries)
ingest FIFO entry 1             267    1.76 mW    1.03 mW    (above)
strip tables                    320    1.85 mW    0.85 mW    64, 0.13     -0.88 mW  0.0006
decode builder                  385    2.40 mW    0.99 mW    30, 0.06     -1.34 mW  0
coefficient memory command,     144    0.81 mW    0.03 mW    18, 0.04     -0.75 mW  0.011 and 0.008
answer and counters
crossing payloads, core side    149    0.85 mW    0.01 mW    19, 0.04     -0.79 mW  0.011 and 0.004
east port data                  256    1.51 mW    1.51 mW    none         0         every cycle
=============================== ====== ========== ========== ============ ========= ==================

The gated groups give 11.3 mW, less than the plan's first estimate of about 15 mW for the register side (PR-1 put the first
rule at about 11 mW). The rest of the 16.4 mW came from the tree (clock 22.46 to 18.78 mW, with 0.77 mW more in gates), whose
buffers behind idle gates no longer switch, and from the logic (16.77 to 16.35 mW) as the multiplexers went.

The FIFO entries fell less than planned. With the clock held low by a closed gate the master latch of each flop is open, and the
D input of a FIFO entry is the ingest input register, which changes on half of the cycles. An idle entry therefore still reads
3.9 uW a bit, against 0.6 uW in the queue entries, whose D input changes far less often. Release 2.0 wrote entry 0 on every
cycle with a beat (output changes 0.15 per cycle) and left entry 1 idle. Now neither is written in the workload, and both read
the same (PR-2).

The FIFO enable depends on take. Its gating check (the ingest FIFO enables class of ``make path_class_table``) keeps +0.809 ns
placed, +0.514 ns after the tree and +0.280 ns routed at 5.555 ns, from fifo_count_q through the head multiplexer and the
slot's busy flag; the worst gate enable of any class (+0.213 ns routed) is a strip table entry on the same take path. Both
classes have no failing endpoint at any stage, so the change was kept.

Clock tree
----------

The first layout had 128 ps of register skew and 1.921 ns of insertion at slow. Its latest registers were single gate groups of
the lane array (the g_lane[20].g_row[7] hold gate at +55 ps from the mean), and release 2.0 had the same: its gated registers
arrived 15 ps later than the free ones on average, and all six latest leaves were lane gate groups. Reading the tree after the
clock-tree stage (placement estimates) and after extraction showed that the late groups were late already at the tree stage,
by 37 to 45 ps, and that extraction moved register groups by up to 33 ps more against the mean (standard deviation 8.7 ps).
Behind a gate the weak sg13g2_slgcp_1 drives a wire to the buffer that the tree places among the registers. In the latest group
that net grew from 8 to 9 fF at extraction and the gate and its buffer took 10 ps more, while the mean arrival fell by 27 ps.

Each gate now moves beside its buffer after the tree is built (commit 3f11aa7), 994 of the 1,005 gates; the rest drive their
registers without a buffer. Extraction then moved groups by at most 25 ps against the mean (standard deviation 7.7 ps), the skew fell to 116 ps and the insertion to 1.907 ns, the lead stayed at 1.023 to 1.075 ns. The earliest registers are
now the ingest input registers on the channel roots, and the latest a mix of gate groups and plain leaves.

Tried and not kept: a trim after the tree that resized the driver of every register group further than 30 ps from the mean
(one size step by the sign of its offset, then every size by the timer). One step up behind a gate made the group later, since
the gate then drives more. The trim by the timer brought the tree stage's spread from 104 to 81 ps, but extraction moved it
back: 117 to 147 ps of skew in four draws, and clock-path slew faults (0.14 ns) on downsized leaves until their slew was held
at 0.105 ns.

================================ ========== ========= ========= ========= ========= ==========
layout, 180 MHz                  power      setup     hold      skew      insertion lead
================================ ========== ========= ========= ========= ========= ==========
release 2.0 (run 24)             116.73 mW  +0.421 ns +0.064 ns 132 ps    1.896 ns  1.016-1.077
gated RTL                        100.35 mW  +0.242 ns +0.080 ns 128 ps    1.921 ns  1.017-1.077
gated RTL, gates beside buffers  100.34 mW  +0.162 ns +0.087 ns 116 ps    1.907 ns  1.023-1.075
================================ ========== ========= ========= ========= ========= ==========

The last layout at 155 MHz: 90.94 mW (release 2.0: 105.03 mW), setup +1.058 ns, hold +0.087 ns. Power and slack are from
``signoff run --only slack,clocks,electrical,power`` at 180 MHz and ``--only slack,power`` at 155 MHz; skew, insertion and lead
from ``make check_clock``. The worst setup path of the last layout runs from the read sequencer's bank register to the
coefficient macro's address register, a draw effect of the new placement, not a gated group.
