Outline variable
================

The flow is chosen per outline by one make variable. ``OUTLINE=r15`` (the default) is the specification's 1.5:1 block and
``OUTLINE=r12`` the 2,050 x 1,720 um derivative. The die, the column's back-to-back gaps, the slice pitch, the copy and
coefficient registers a row and the clock tree's insertion limit moved out of flow/settings.tcl into flow/outline_r15.tcl and
flow/outline_r12.tcl, which settings.tcl sources by the variable. The floorplan script counts each gap of the column from its
own setting, the slice rows follow the pitch, and the build folder (build/ec_engine, build/ec_engine_r12), the check folder
(build/checks, build/checks_r12), the sign-off names, the feed-point file and the pictures follow the outline. The floorplan
check reads both settings files, so a value of one outline never stands for the other.

Before the first derivative run, the 1.5:1 block was rebuilt with the changed scripts in the main build folder (``make flow``,
8 threads, synthesis kept, every layout stage rerun because its inputs changed), and once more after the coefficient register
row setting was added::

   final: worst slack max 0.413 tns max 0.000 worst slack min 0.072 tns min 0.000
   645dbebf5d907aa642e34f0267ec92ee  build/ec_engine/11_final.def

Both rebuilds gave release 2.1's final DEF (md5 645dbebf5d907aa642e34f0267ec92ee), so the 1.5:1 block is release 2.1's layout
and its sign-off stands. The synthesized netlist of the derivative's build equals the 1.5:1 block's (1_synth.v md5
b0c90d6c3161a09dfed71333e0fa232f in both folders).

============================ ============================= =============================
figure                       release 2.1 (run 28)          this run, 1.5:1 block
============================ ============================= =============================
final DEF md5                645dbebf...ec92ee             645dbebf...ec92ee
routed setup, hold (flow)    +0.413 ns, +0.072 ns          +0.413 ns, +0.072 ns
============================ ============================= =============================

Not run here: sign-off of the 1.5:1 block, which the unchanged DEF makes unnecessary, and the hand-off views.
