Corner capacitance of the extracted wires
=========================================

Sign-off on the routed layout of run 07 read less setup slack at the slow corner than the flow::

   flow, final stage:  setup +1.035 ns, hold +0.095 ns
   sign-off:           setup_slack_func_slow_1p08V_125C_ns=0.654  hold_slack_func_fast_1p32V_m40C_ns=0.067

Diagnosis
---------

The flow extracted the wires once with the kit's nominal rules and timed both corners on them.
The corners are defined with maximum RC at the slow corner and minimum RC at the fast one. The
same SPEF read with its capacitance unit raised by 12% gave +0.651 ns at the slow corner, within
3 ps of sign-off, so the gap was the RC corner and not the extraction or the constraints.

Fix
---

The final stage, the routed check (``make check_routed``, part of ``flow_ci``) and the clock check
now extract once, write the SPEF, and read a copy for each corner whose capacitance unit is
scaled by 1.12 at the slow corner and 0.88 at the fast one. Should routed repair run, it aims at
0.4 ns of setup slack, since its own extraction is nominal. The earlier stages still repair on
nominal estimates, and their setup slack at the slow corner reads about 0.4 ns high.

==========================  ===============  ===============  ==============
Reading of the same layout  Setup, slow      Hold, fast       Skew, slow
==========================  ===============  ===============  ==============
flow, nominal wires         +1.035           +0.095           0.104
flow, corner capacitance    +0.651           +0.090           0.110
sign-off                    +0.654           +0.067           0.145
==========================  ===============  ===============  ==============

Sign-off measures skew by its own rule, so only the flow's two readings compare directly. The
routed check passed in both modes at both corners with the corner capacitance (func: setup
+0.651, hold +0.098; shift: setup +2.631, hold +0.099).
