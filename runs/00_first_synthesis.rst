First synthesis at full size
============================

The first synthesis of the whole RTL at 32 lanes, with every unit of the plan and the nine SRAM macros, ran at the slow corner
(1.08 V, 125 C) with the 6.451 ns core clock from the start. ``make synth`` maps the flat design for the flow, and ``make count``
repeats the synthesis with each unit kept as a module, so that the cells can be counted by unit. The figures below are from
``make count`` at commit 170b396; the RTL has not changed since (frozen at 2cd9fca).

=====================  ==========  ==========  ==============
unit                   cells       registers   planned cells
=====================  ==========  ==========  ==============
lane array             50,555      6,564       46,700
output                 5,751       1,346       2,100
decode builder         4,806       385         2,000
ingest                 3,185       827         1,600
stripe buffer          2,618       1,204       2,100
coefficient memory     1,490       421         1,000
ring node              967         215         650
crossing               960         320         250
read sequencer         543         64          500
top and resets         58          6           0
total                  70,933      11,352      56,900
=====================  ==========  ==========  ==============

The flat synthesis of the flow gives 70,292 cells (70,283 in the recorded sign-off run, whose ``synth_cells`` counts a build of
the same sources). The lane count stays at 32, its maximum, which comes nearest to the requirements' estimate of 92,000 cells;
the plan's size was corrected to about 70,000 cells in the plan's Size section. The design was neither padded nor cut.

The output unit is larger than planned because its four-entry queue and east port register are 1,280 registers with the
multiplexers of the queue read, and the decode builder because of its eight multipliers, the inverse table and the pivot search.
