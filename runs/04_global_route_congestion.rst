Global route congestion
=======================

The first global route, with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5, ended with 726 gcell edges over the adjusted capacity, by 1461 tracks in all, though
none was over its physical capacity. The tightest area, (792, 691) to (821, 720) um, needed 121%
of what detailed routing can fill. The stage's timing summary read::

   groute before repair: worst slack max -0.367 tns max -0.988 worst slack min -1.440 tns min -452.222

Diagnosis
---------

Two faults were found. The hold of -1.44 ns came from the constraints: the stages after the tree
read the SDC without ``clock_tree_built``, so port budgets counted from the ideal clock edge
while the registers' clocks arrived 1.8 ns later. Repair then spent 1,195 hold buffers on inputs
that met hold. With the flag set the hold before repair was +0.007 ns.

The overflow lay in two places: the east end of the coefficient channel (horizontal, x 600 to
850 um) and the 40 um strip west of the column (vertical, y 450 to 1000 um). The placer had put
1,091 cells of glue logic into the coefficient channel, whose every wire must leave at its east
end, so each such cell crossed the mouth twice. The late paths (WNS -0.93 ns before repair) were
control nets detoured around the mouth.

Fix
---

A soft placement blockage keeps global placement out of the coefficient channel; the slice
script still places the capture and write data registers there and repair can still legalize
into it. Lower adjustments of 0.4, 0.2, 0.05 and 0.05 followed. The last overfull edges lay
under TopMetal1 straps, whose stacks to the rails take Metal2 to Metal4 tracks: at an offset of
25 um a strap stood at x = 829.8 um, just east of the column (vertical capacity 8 per gcell
edge), and at 50 um one stood at x = 804.8 um, inside the east end of the coefficient channel
(horizontal capacity 16 instead of 26). The straps of the two nets now stand in pairs 10 um
apart, with the 82 um gap between pairs centred 10 um inside the column's east edge, so that no
stack lies in the channel mouths.

====================================  ======================  =========  =========
Run (adjustments Metal2 to Metal5)    Overflow, edges/tracks  WNS (ns)   Hold (ns)
====================================  ======================  =========  =========
0.65 0.5 0.15 0.15, no blockage       726 / 1461              -0.929     +0.007
0.5 0.35 0.15 0.15, no blockage       342 / 573               -1.958     +0.020
0.4 0.25 0.1 0.1, no blockage         275 / 507               -0.166     +0.031
0.65 0.5 0.15 0.15, soft blockage     156 / 224               +0.693     -0.041
0.4 0.25 0.1 0.1, soft blockage       6 / 6                   +0.695     -0.067
0.4 0.25 0.05 0.05, straps moved      4 / 4                   +0.755     -0.031
0.4 0.2 0.05 0.05, straps moved       0                       +0.678     -0.033
0.4 0.2 0.05 0.05, strap pairs        0                       +0.817     +0.067
====================================  ======================  =========  =========

Slack is read on the global routes before repair, at both corners. A region adjustment that cut
capacity in the channels only (0.2 on Metal2, 0.05 above) made the overflow worse (715 edges)
and was dropped. The kept run reports its tightest area at 108 to 109% of what detailed routing
can fill, on 0.3% of the die, and detailed routing closed there without a violation (run 05).

The router draws no picture, and OpenROAD's routing heat map stayed empty in batch mode, so
``make congestion`` draws groute_congestion.png from the route guides (scripts/congestion_map.py):
each gcell shows the guides that run through it against its tracks after adjustment, green under
half, red at full and magenta over, with the macros darkened. The guides are wider than the
wires, so the map reads higher than the router (154% at its fullest gcell, at the east end of a
channel, against the router's 109%), and it serves to compare places rather than as a count. It shows the
mouths of the five channels, the first accumulator columns east of the column and the copy
register rows between the slice groups as the busiest places. The congestion report,
reports/groute_congestion.rpt, lists every overfull edge with its nets, and is empty for the
kept run.
