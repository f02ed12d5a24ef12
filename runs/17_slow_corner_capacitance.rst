Capacitance at the slow corner
==============================

Sign-off reads the extracted wires at the slow corner with 1.12 times the nominal capacitance, while the flow's estimates
and its extraction are nominal, so every repair of the flow judged capacitance against a load 12% lighter than sign-off
does. One layout of run 14 failed the electrical check on one net for that reason::

   load_slew12084/X 306.1 fF (at most 300)

A repair with a flat 12% capacitance margin on every net cost 0.26 ns of setup (run 14) and was not kept.

Fix
---

The limit is now lowered only where the slow corner's scale decides it. Before each repair (placement, clock tree, global
route), ``limit_slow_capacitance`` in flow/common.tcl reads every standard cell's output limit from the slow Liberty, and
for each driver whose pin load plus 1.12 times its estimated wire breaks that limit, it sets a limit of its own on the pin,
lowered by 0.12 times the wire (and never below the limit divided by 1.12, which holds for any cut of the net). The repair
then buffers or sizes exactly those nets. The final stage counts the same drivers on the SPEF copy scaled for the slow
corner and runs the routed timing ECO when there is one, as it does for negative slack, then restores the Liberty limits for
its reports.

In this layout the lowered limits changed the placed repair by five nets (4,002 nets repaired against 3,997) and found no
driver over at the clock tree, at global route or after extraction. A trial of the final stage with the slow scale raised to
1.40 on the routed database of this layout found two drivers over, and its ECO round left none.

Results
-------

The layout from the placed repair on is a new draw, so the change of each path class below comes from the new draw as much
as from the five nets. Setup is at the slow corner, hold at the fast one, both on the flow's extraction with each corner's
capacitance (``make path_class_table``).

=================== ==================== ==================== ============ ============
class               setup, run 15        setup, this layout   hold, run 15 hold, now
=================== ==================== ==================== ============ ============
SRAM read           +1.262 ns            +1.226 ns            +1.345 ns    +1.337 ns
bank select         +0.907 ns            +1.698 ns            +0.263 ns    +0.225 ns
macro inputs        +3.623 ns            +3.462 ns            +0.112 ns    +0.093 ns
coefficient hop     +2.482 ns            +2.409 ns            +0.220 ns    +0.228 ns
lane data fanout    +1.515 ns            +1.555 ns            +0.463 ns    +0.475 ns
m_axis_tready       +1.277 ns            +1.308 ns            +0.132 ns    +0.149 ns
west ports          +1.819 ns            +1.777 ns            +0.085 ns    +0.086 ns
east ports          +2.228 ns            +2.238 ns            +0.122 ns    +0.131 ns
ring ports          +6.137 ns            +6.106 ns            +0.149 ns    +0.150 ns
reset release       +2.016 ns            +1.771 ns            +0.270 ns    +0.373 ns
all paths           +0.907 ns            +0.803 ns            +0.085 ns    +0.086 ns
=================== ==================== ==================== ============ ============

The worst path is now in the decode builder, from a coefficient service byte register (sdfrbpq_1, 187 fF) through a
capacitance buffer (buf_1, 145 fF) and an a221oi_1 with a 1.31 ns slew into rows_q, and not a class of the plan. The
worst load at the slow corner is 85% of its limit (a coefficient byte register driving 255.4 fF of the coefficient hop, limit
300 fF, in the sign-off electrical check of run 18), against 84% on the layout of run 15 by the flow's own scaled reading. The setup cost of the change is
0.104 ns of the worst slack, against 0.26 ns for the flat margin.

Not changed
-----------

The SRAM's Liberty gives its output limit as 6.4e-14 in a library whose unit is the picofarad, which the flow reads as almost
zero and sign-off as 64 fF. The flow therefore counts the 576 SRAM outputs as over their limit (RSZ-9601) and can do nothing
about them; the lowered limits leave SRAM outputs out. Its routed ECO, when it runs, ends short of its limit target for the
same reason.
