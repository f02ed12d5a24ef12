Power baseline of release 2.0
=============================

The power of release 2.0 (commit dd7cb47, run 24) is the sign-off figure on the sustained workload at the slow corner, each
grade on its own run of the workload at its period. The figures below are read from the report of
``signoff run --release`` of each grade on that layout (report.json, power/instances.tsv and activity/activity.tcl of the
run), which gave the same power as run 24.

================= ============ ============
figure            180 MHz      155 MHz
================= ============ ============
power             116.73 mW    105.03 mW
clock             22.46 mW     19.56 mW
sequential        55.26 mW     48.89 mW
combinational     16.77 mW     15.69 mW
macro             22.25 mW     20.88 mW
leakage           0.09 mW      0.09 mW
workload          34,254 ns    36,234 ns
================= ============ ============

The sequential part is the flops themselves, and the clock part the tree's buffers and the 632 clock gates of the lane
array, stripe buffer and coefficient memory (1.74 mW). ``scripts/power_groups.py`` sums the per-instance table by register
group and reads, for each flop, how often its clock pin rises and how often its output changes in the workload::

   python3 scripts/power_groups.py RUN/power/instances.tsv RUN/activity/activity.tcl --top 40 --sum NAME=REGEX ...

=============================== ====== ============ ============ ========== ================ ================
group                           bits   180 MHz      155 MHz      per bit,   load             output changes
                                                                 180 MHz                     per cycle
=============================== ====== ============ ============ ========== ================ ================
coefficient copies              2,048  15.03 mW     13.21 mW     7.3 uW     every cycle      0.15
lane accumulators (gated)       2,048  7.39 mW      6.93 mW      3.6 uW     gate, 0.31       0.16
output queue entries            1,320  7.21 mW      6.16 mW      5.5 uW     enable           0.010
ingest input register           267    3.33 mW      2.87 mW      12.5 uW    every cycle      0.49
lane hold registers (gated)     2,048  2.50 mW      2.35 mW      1.2 uW     gate, 0.12       0.03
stripe write data and capture   832    2.52 mW      2.30 mW      3.0 uW     gates            0.08 to 0.16
(gated)
decode builder                  385    2.40 mW      2.07 mW      6.2 uW     enable, most     0
ingest FIFO entry 0             267    1.90 mW      1.66 mW      7.1 uW     enable           0.15
strip tables                    320    1.85 mW      1.60 mW      5.8 uW     enable           0.0001
lane data                       256    1.79 mW      1.56 mW      7.0 uW     every cycle      0.16
ingest FIFO entry 1             267    1.76 mW      1.52 mW      6.6 uW     enable           0
east port data                  256    1.51 mW      1.30 mW      5.9 uW     enable           0.05
crossing payloads, core side    149    0.85 mW      0.73 mW      5.7 uW     enable           0.002
coefficient memory command,     144    0.81 mW      0.70 mW      5.6 uW     enable           0.002
answer and counters
ring domain                     368    0.61 mW      0.61 mW      1.7 uW     every ring cycle 0.01
=============================== ====== ============ ============ ========== ================ ================

A flop clocked on every edge costs 5 to 7 uW at 180 MHz whether it loads or not. The groups behind an enable multiplexer
that change least are the output queue entries, the strip tables, ingest FIFO entry 1, the decode builder (idle in the
workload, which builds no decode slot), the coefficient memory's command, answer and counter registers and the core side of
the crossing payloads. Their load conditions are the reasons for the clock gates of run 26. FIFO entry 0 changes on 15% of the
cycles although no beat is pushed in the workload: the free entry was written whenever the input register held a beat
(design review PR-2). The east port data changes on 5% of the cycles, but its enable (m_axis_tready or an empty port) is true
on almost every cycle, so a gate would stay open. The coefficient copies, the ingest input register and the lane data load on
every cycle by design.

How often each gated group loads in the workload is read from its gates in run 26, whose enables are the same load conditions
(the FIFO's aside): 0.021 per cycle for each output queue entry, 0.0006 for the strip table gates, 0.011 for the command and
answer registers of the coefficient memory and of the crossing, 0.008 for the engine counters and 0 for the decode builder and
the FIFO entries.
