Clock-path slew, the lost setup margin and the bank reset race
===============================================================

This record covers the layout changes between run 13 (commit 030b705) and the release run: the clock-path slew limit and the
channel clock roots it led to, the trace of the setup margin that run 13 had lost and its fixes, the spare cells, and the reset
race on the stripe buffer banks. Slack is from the flow's own extraction (``routed:`` in logs/final.log) unless it is marked as
sign-off timing (``signoff run --only parasitics,slack,clocks,electrical``). Every layout here was built with eight threads of
the router, which repeats exactly at that count.

Clock-path slew (DR-26)
-----------------------

The constraints set no clock-path slew limit, so ``make check_clock_slew`` printed that it did not apply. Read on the run 13
layout with a limit added, the tree reached at most 0.112 ns at slow (at the clock port, with the assumed driving cell) and
0.092 ns at a register clock pin. The plan now derives a limit of 0.14 ns from the skew budget, and the SDC of both modes sets
it on core_clk and ring_clk. The check reads every pin of both trees at the slow, typical and fast corners in both modes and
now fails where the SDC sets no limit or no extraction exists. With a limit of 0.08 ns on the run 13 layout it fails::

   slow func: 18005 clock-tree pins, worst slew 0.112 ns at macro_clock_root/A, 5767 over the limit, extracted (...)
   FAIL: u_lane_array.g_lane[9].g_row[1].u_hold_gate.u_cell/GCLK 0.096 ns against 0.080 ns

The tree builder aims at the SDC's limit. The tree that it built met it (0.123 ns at worst), but ``make check_clock`` failed::

   slow  core_clk  11246  1.898  0.205  1.661  1.022  1.090  0.051  543  0.143
   FAIL: slow core_clk: register skew 0.205 ns, limit 0.150 ns

The builder had reported 68 ps. The late registers were those of the north lanes, the ingest and pairs 0 and 1 of the stripe
buffer, behind clknet_4_0_0_core_clk, a net from a buffer in one macro channel to buffers in two others: 2,436 um routed for
1,366 um of half perimeter. No vertical layer crosses a macro, so such a net leaves one channel at its east end and enters the
other there, and the builder's estimate does not see the detour. The run 13 tree had the same kind of nets, which its draw
happened to place less badly. Evening out the tree on the global routes was tried and undone by the tool itself, because it
counts the planned macro lead as skew (1,218 ps). The fix is in the tree's structure: before the tree is built, the sinks of
each channel move to a root buffer at the channel's east end, which the builder may neither move nor copy (commit 0e9ef74).
No clock net then joins two channels, the longest detour left is the planned macro branch, and the routed register skew is
99 ps. Sign-off timing of that layout gave setup +0.814 ns and hold +0.080 ns.

Setup margin (DR-27)
--------------------

Run 11 and run 13 were rebuilt and compared stage by stage and by net group. Of run 13's extra 573 mm of wire, the lane array
(data, copy and multiply nets) took 393 mm and the output queue 147 mm, while the synchronous reset tree of the command path
took 4 mm and 48 cells. The growth appears at slice placement and grows when the data nets are buffered.

=============================================  ==================  ==================  ==================
figure                                         run 11 (9e91508)    run 13 (030b705)    both fixes on 16bd7fa
=============================================  ==================  ==================  ==================
placed setup, ideal clocks                     +0.101 ns           +0.073 ns           +0.057 ns
global route setup                             +0.923 ns           +1.151 ns           +0.781 ns
routed setup / hold                            +0.830 / +0.098     +0.625 / +0.077     +0.832 / +0.090
sign-off setup / hold                          +0.856 / +0.035     +0.594 / +0.064     +0.858 / +0.081
routed wire                                    4.386 m             4.957 m             4.297 m
HPWL after slice placement                     2.98 m              3.29 m              2.96 m
=============================================  ==================  ==================  ==================

The slice placement fixed the scripted registers and then ran an incremental placement, which carries on from the free first
placement. In run 13 that first spread put each row's multiply logic 161 to 295 um from its column centre on average (29 to 192
um in run 11), and the incremental run left it at 50 to 117 um. The 64 AND gates of a data bit then spread over 28.5 slice rows
on average. Run 13's worst path was a product of this: lane 18's data_q[3] sat exactly at its site, but its row 0 logic stood
about 500 um west of its hold register, so the last xnor2_1 drove 400 um of wire (0.101 pF, 1.299 ns) after eight slew
buffers. xnor2_1 is the kit's only XNOR2, no limit was broken (1.31 ns of slew against 2.5), and the path was never critical
where repair ran. With the old flow, four placement seeds gave +0.830, +0.755, +0.533 and +0.499 ns on the run 11 netlist and
+0.625, +0.914, +0.777 and +0.711 ns on the run 13 netlist, so run 11 had drawn its best and run 13 its worst. The fifth queue
entry also filled 104 um of the 110 um output column, which reached 76% density and spilled 3,050 queue cells into column 0.

The second placement is now a full one around the fixed registers, and the output column is 150 um wide (commit 0cd30c5,
measured first on the flow of commit 16bd7fa, before the slew limit, in the last column of the table). Each
row's logic lands 40 to 57 um from its column centre, and four seeds give +0.832, +0.746, +0.913 and +0.707 ns with 4.30 to
4.39 m of wire, a spread of 2% against 8% before.

Lane data trees
---------------

The lane data fanout stayed the class with least margin. Repair had turned each data net into a chain of slew buffers along the
slice (mean depth 5 to 7, up to 14), 1.8 to 3.5 ns against the plan's 3.5 ns for the whole path. The plan asks for a fanout-8
tree, and it counted 2,300 buffers for it. The slice-placement script now builds it: a driver beside each data register feeds
one buffer at the centre of each accumulator column's loads, 2,304 buffers in all, kept out of repair (commit bfd5391). With the
spare cells in, the lane class went from +0.680 to +1.515 ns after route, and the bank select into the data registers became
the worst class at +0.907 ns.

The same was tried for the bank select of each lane group, whose register drives the 64 data multiplexers of eight lanes,
half of them through an inverter that synthesis put in, and whose chain of buffers made it the worst class (+0.907 ns). A first
version built the tree on the register's own net only and left the inverter's 64 loads on their chain: routed setup +0.479 ns.
With trees on both nets the bank select class rose to +0.751 ns, but the new draw left a decode builder path of two weak drivers
on long wires (a flop and a buf_1, each about 0.18 pF and 1.15 ns) at +0.687 ns. Neither was kept, and the release layout is the
one before them (+0.907 ns routed). The weak drivers on wires that grow at extraction remain the pattern of the worst paths: the
placed and global-route repairs see estimates, and the final stage's ECO repairs only negative slack.

Spare cells
-----------

46 clusters of 18 cells (828 cells) were added after the scan stitch and before the placed repair. On the layout with spares
and before the data trees, the worst path was in the lane class at +0.680 ns routed (a buffer chain in lane 10). Equivalence,
LVS, structure, the scan chains (no spare on a chain, checked to fail when one is spliced in) and the reset race passed with
them.

Capacitance margin
------------------

One layout with spares failed the sign-off electrical check on one pin (``load_slew12084/X 306.1 fF (at most 300)``), a
coefficient hop net that the router had moved onto Metal5. The flow repairs capacitance against the extracted value, while
sign-off scales the slow corner's capacitance by 1.12. A repair with a 12% capacitance margin at global route was tried on the
final layout: it inserted 306 buffers and cost 0.26 ns of setup (sign-off +0.640 ns against +0.899 ns), so it was not kept.
The layout without it passes the electrical check. A layout whose draw puts a long net within 12% of its limit can still fail
there, and the final stage's ECO would not catch it, since it repairs only on negative slack.

Bank reset race (DR-28)
-----------------------

``make reset_race`` now resets the core at every edge from the first bank write of the second of three groups to that group's
last read, with three masks an edge, for encode, delta update and rebuild traffic. Three refill groups then fill banks 0, 1
and 0, and every result beat, every bank read and every macro write from the reset edge on are checked::

   check f: core reset in encode traffic, bank writes and reads: 486 trials, 0 failures
     bank writes from the reset edge on: 1340 of beats taken before it, 372 stray in 93 trials, 372 stray words written again by a later group
     reads of a word last written by a stray write: 0, reads of a word that its group did not write: 0
   check g: core reset in delta update traffic, bank writes and reads: 534 trials, 0 failures
   check h: core reset in rebuild traffic, bank writes and reads: 318 trials, 0 failures

Every stray write was a whole beat at the edge after the reset edge. A run with ``+skip_refill=3``, which holds back one refill
write, fails each check with a read of a word that a stray write or an older group left. The target now takes about two
minutes instead of 42 s. The first refill group starts after the ring has made the slots valid again, about 1 us after the
release, not in the first cycle, and reads during the reset are not judged.

North pins (DR-29)
------------------

The pin pair of core scan chain 4 fell among the central north pins, 0.48 um from ring_out_data[3] and ring_out_data[5]. The pin
script moves such a pair just east of the central group, and ``make check_floorplan`` now fails on pins closer than the edge's
pitch::

   FAIL north pins at least 6.00 um apart: ring_out_data[2] and scan_in[4] 5.52 um, scan_in[4] and ring_out_data[3] 0.48 um, ...

Not run here
------------

The whole sign-off run of this layout is the release run (run 15). The seed study has four seeds a case. Why run 13's tree
was built from inverters (2,555 cells against 1,749) was not traced.
