Routed flow through GDS
=======================

With the fixes of runs 01 to 06, the flow runs from synthesis to GDS in 72 s of wall time on eight
threads (``make flow`` in a new build folder). Two builds from the same sources gave the same DEF
and netlist. Every stage and check below was run on that layout.

=================  ==========  ===========  ========================================
Stage              Wall (s)    Peak (MB)    Result
=================  ==========  ===========  ========================================
synthesis          5.9         489          70,292 cells, 11,352 registers
floorplan          0.4         137
scan swap          0.2         100
power grid         0.6         137          both nets connected
placement          2.0         215
slice placement    1.8         267          8,704 registers at their sites
scan stitch        2.1         264          9 chains
placed repair      5.6         791          setup +0.106 ns with ideal clocks
clock tree         14.6        1,320        lead 1.04 ns, setup +1.221, hold +0.100
global route       6.3         1,054        no overflow, setup +1.092, hold +0.100
detailed route     15.8        1,953        0 violations, 0 antennas, 0 wiring faults
final              5.4         1,406        setup +1.035, hold +0.095 (extracted)
GDS merge          12          not read     60 cells from the kit and the SRAM
=================  ==========  ===========  ========================================

Checks of the final layout:

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
make flow_ci                                pass: constraints, floorplan, routed checks
make check_clock (extracted)                pass: insertion 1.705, skew 0.104, lead 0.971
                                            to 1.039 ns at slow; lead 0.429 to 0.465 at fast
four-state reset check, final netlist       pass
scan shift, final netlist                   pass, 9 chains
equivalence, final netlist against RTL      EQUIVALENT, 10 s
sign-off: placement, grid, macros,          pass (9 checks); setup +0.654 ns at slow,
antenna, electrical, slack, constrained,    hold +0.067 ns at fast, skew 0.145 ns by its
clocks, routing                             measure, 0 router violations
==========================================  ==============================================

The flow then timed both corners on one set of nominal wires, whereas sign-off reads the slow
corner with maximum RC, so the flow's setup slack at slow was 0.38 ns better than sign-off's
(run 08). Hold at the fast corner agreed within 30 ps.

Not run here: DRC and LVS on the GDS with the extra rules, power, IR drop and current density,
the bench on the final netlist, and sign-off's own equivalence. The sign-off run used a copy of
the configuration that names build/ec_engine/11_final.def and 11_final.gds.
