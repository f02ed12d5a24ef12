Derivative floorplan
====================

The first floorplan of the derivative (``make flow OUTLINE=r12``, 8 threads, 66 s from synthesis to GDS) uses the settings of
flow/outline_r12.tcl: a die of 2,050 x 1,720 um (451 rows), back-to-back gaps of at least 58, 46, 42 and 58 um from south to
north, five slice rows for every four bits, five copy registers a row and an insertion limit of 2.2 ns. The gaps give the
channels at rows 48, 143, 203, 294 and 389, each pair's channel at the middle of its slice band and the coefficient channel in
the middle of the centre band's column space.

Its first placement stopped at the slice script's legality check::

   u_lane_array.g_row\[1\].coef_byte_q\[7\]$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps u_lane_array.g_row\[0\].coef_byte_q\[0\]$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The eight coefficient byte registers of an accumulator row stand side by side at 17.28 um, 138 um in a column of 128.19 um. They
now stand four a row on the two middle rows of the coefficient channel (coef_bytes_per_row, 8 in the 1.5:1 block, which keeps
its sites). The run then went through to GDS.

Judged at placement and global route
------------------------------------

``make density_table`` gives the density of the placed cells by band and accumulator column, counted by cell origin against the
free area of each region. The fullest regions of the derivative at global route, beside the same regions of the 1.5:1 block::

   band       west  macro   data   acc7   acc6   acc5   acc4   acc3   acc2   acc1   acc0 output   cells
   north       0.0    1.2    2.0    0.6    3.3    8.8    3.3    0.6    0.1    0.5    2.9    4.2     191
   pair0      39.8   83.6   48.5   70.5   72.7   70.7   62.1   63.3   63.8   70.3   54.9   71.1   17011
   pair0_1     1.6      -   90.7   92.9   93.5   97.1   67.8   57.0   56.8   56.6   59.7   10.8    1478
   pair1      48.5   84.7   95.5   85.1   87.1   81.0   76.1   65.2   65.5   70.1   54.5   71.3   18080
   centre     46.5   40.6   82.5   85.6   82.4   81.7   81.0   48.2   30.8   31.7   36.5   18.2   10016
   pair2      74.6   81.1   97.4   85.5   77.0   68.2   65.3   64.6   64.5   71.2   54.8   72.3   18136
   pair2_3     3.0      -  101.5   89.6   74.9   62.1   56.5   56.6   57.4   57.3   59.4   10.0    1236
   pair3      39.9   92.3   84.3   72.8   70.8   64.9   62.9   61.7   64.4   71.1   53.9   71.7   17190
   south       0.0    0.0    0.0    0.1    0.1    0.0    0.1    0.1    0.1    0.1    0.0    3.8      43

============================== ============================ ============================
region at global route         1.5:1 block (release 2.1)    derivative
============================== ============================ ============================
slice bands, acc4 to acc0      58 to 72%                    54 to 76%
between pairs 0 and 1, acc7-5  81 to 91%                    93 to 97%
centre, acc7 to acc5 (acc4)    80 to 86% (37%)              82 to 86% (81%)
data column in the bands       55 to 109%                   49 to 97%
fullest gcell (congestion map) 160%, pair 2 channel mouth   154%, pair 1 channel mouth
overflow after repair          1 edge, 1 track              0
============================== ============================ ============================

The slice bands hold the density of the 1.5:1 block, as five rows for four bits were meant to. Each hot spot was traced by
listing the cells of its region:

- Between pairs 0 and 1, the west columns hold the 13 copy rows of group 0 (about 53% of the band from the copies alone, as in
  acc4 to acc0) and, in acc7, 17 of the ring node's argument registers and 8 of the crossing's send data registers with their
  logic. The 1.5:1 block has the same cells in the same place (24 and 20). The placer puts the ring node and the crossing
  between the centre's control and the north pins, not in the north band that the plan named.
- The centre band's west columns hold the decode builder, the read sequencer and the coefficient logic. In the narrower columns
  they reach one column further east (acc4).
- The data column is 40 um wide and its 16.8 um flops stand across its east edge, so counting by origin reads it 5 to 15
  points high. Counted inside the column, pair 2 of the derivative is at 90.5% at placement.

The congestion map shows the channel mouths as the fullest gcells in both outlines, and global route ends with no edge over its
adjusted capacity. The column gaps hold no cell (floorplan check), and the slice check finds all 6,656 scripted registers on
their sites.

Two changes of the row budget were tried, each a full flow, and judged against the first:

- Try 2: the south band, which holds 43 cells in 16 rows, gave 9 rows, 6 to the centre band and 3 to the band between pairs 0
  and 1 (column shifted south by 4 rows). The band between pairs 0 and 1 fell to 49 to 59%, because the ring node moved into
  pair 1's band, but the centre's control spread one more column east (acc3 at 77%), and the ingest's count to the bank error
  registers lost 0.1 ns.
- Try 3: the same 9 rows, 3 to the band between pairs 0 and 1 and 6 to the north band, centre as in the first floorplan. The
  band between pairs 0 and 1 stayed at 89 to 93%, since the placer packs the ring node by its connections, and the tree came
  out at 153 ps of skew, over the limit.

============================== ================ ================ ================
figure (flow, 180 MHz)         first (kept)     try 2            try 3
============================== ================ ================ ================
setup after the tree           +0.463 ns        +0.323 ns        +0.386 ns
setup routed, hold routed      +0.306, +0.075   +0.209, +0.088   +0.347, +0.071
overflow after repair          0                0                1 edge
fullest gcell                  154%             166%             141%
insertion, skew (slow)         1.974 ns, 133 ps 1.867 ns, 125 ps 1.950 ns, 153 ps
between pairs 0 and 1, acc7-5  93 to 97%        50 to 59%        89 to 93%
============================== ================ ================ ================

Neither change lowers the density where it is highest without a cost in setup or in skew, and the hot spots of the first
floorplan route with no overflow. The first floorplan is kept, and the south band keeps its 16 rows.

Sign-off of the first floorplan
-------------------------------

``signoff run signoff/ec_engine_r12_f180.toml --only slack,clocks,electrical,power,ir,grid,routing,antenna`` on the routed
layout::

   figures: wire_length_um=4.2836e+06 power_mw=100.16 period_ns=5.555 setup_slack_ns=0.31445 hold_slack_ns=0.070315

Power at 180 MHz is 100.16 mW (clock 19.01, sequential 42.91, combinational 16.00, macros 22.25 mW) against 101.15 mW for
release 2.1, and the static drop is 1.41 mV on VDD and 1.22 mV on VSS, fed at the 350 and 351 points of
signoff/ec_engine_r12.power.toml. ``make check_clock OUTLINE=r12`` on the extracted layout::

   slow  core_clk  11296  1.974  0.133  1.809  1.030  1.093  0.079  543  0.067
   fast  core_clk  11296  0.820  0.064  0.750  0.420  0.449  0.079  543  0.030

Checks seen to fail
-------------------

The floorplan check's new items were run on a copy of the placed DEF with lane 0's data bit 0 moved to the south edge and one
logic cell moved into the gap between pairs 0 and 1. They failed as they should::

   FAIL no cell in a macro halo or keep-out: _070495_
   FAIL pair 0 channel at the middle of its slice band: band 411 rows, middle 875.93 um, channel 1505.73 um
   FAIL no logic in the 4 back-to-back gaps of the column: _070495_

``make outline`` with a die-area limit of 3,460,000 um2 ends with "no die within 3,460,000 um2 and 1% of 1.2:1 holds the core"
and exit 1, and ``make density_table DENSITY_STAGE=does_not_exist`` fails on the missing database.
