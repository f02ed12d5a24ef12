Register skew after routing
===========================

The tree met its figures on placement estimates (85 to 122 ps of skew), but on the first routed
layouts the clock check failed at the slow corner::

   slow  core_clk  10976  1.783  0.161  1.599  0.990  1.055  0.050  540  0.095
   FAIL: slow core_clk: register skew 0.161 ns, limit 0.150 ns

A second routed layout, after unrelated edits, read 0.196 ns, and its fast-corner lead of the
pair 1 macros fell 1 ps under the scaled window.

Diagnosis
---------

The skew at the fast corner stayed near 60 to 90 ps, so the spread came from cell delays that
react to load, not from wire delay alone. The tree was balanced on the placement estimates of
set_wire_rc, and the extracted clock wires loaded some branches more than others (a trunk stage
read 0.183 ns extracted against 0.256 ns estimated, and its neighbour the other way round). The
latest registers were spread over all kinds (hold, copy, capture and write data registers), so
no single branch was at fault. Evening out the routed tree was tried too, but the tool counts the
deliberate 1 ns macro lead as skew (1.1 ns) and undid its own round.

Fix
---

From the tree on, every stage reads the kit's extraction rules (the hook use_extraction_rules),
so that estimates foretell extraction and the tree is balanced on the values that the routed
layout will have. The tree's skew limit went from 0.10 to 0.05 ns.

==========================================  ==========  ==========  =============  ===========
Build                                       Skew slow   Skew fast   Lead slow      Lead fast
==========================================  ==========  ==========  =============  ===========
limit 0.10, set_wire_rc estimates           0.161       0.075       0.990 - 1.055  0.407 - 0.440
limit 0.10, set_wire_rc, after edits        0.196       0.082       0.918 - 0.998  0.374 - 0.414
limit 0.05, set_wire_rc estimates           0.176       0.057       0.991 - 1.065  0.427 - 0.464
limit 0.05, extraction rules                0.113       0.091       0.931 - 1.003  0.389 - 0.426
limit 0.05, extraction rules, strap pairs   0.104       0.088       0.971 - 1.039  0.429 - 0.465
==========================================  ==========  ==========  =============  ===========

All figures are in ns, measured by ``make check_clock`` on the final layout, with nominal wires at
both corners. The last row is the kept flow: insertion 1.705 ns, port registers within 35 ps of
the mean, macro pin slew 0.05 ns. With each corner's capacitance (run 08) the same layout reads
1.762 ns of insertion, 0.110 ns of skew and a lead of 0.991 to 1.066 ns at the slow corner.
