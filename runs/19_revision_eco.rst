Revision 0xec02 as a metal-only ECO
===================================

The ENGINE_READ count of groups in error wrapped at 65,536, so a host could read fewer errors than had happened (DR-32). The
count now stops at 0xffff, the completed count still wraps, and ID reads 0xec02. The specification, the reference model, the
RTL and the bench were changed first, and the change was then put into the routed layout of release 1.1 with spare cells and
metal only. The figures below come from the working builds of commits 6b986f7 to 252617b (ECO stage, patch and bench as
committed); the release run is run 20.

The base
--------

``make release_1_1`` extracted commit a35b11b into build/release_1_1/src and ran that commit's ``make flow`` at eight threads
in 61 s. ``make release_1_1_check`` then read::

   release 1.1: DEF md5 73c3384744773d5f93e6ae68d495f29b, as released

which is the DEF of run 18.

Derivation
----------

``make eco_derive`` simulated the release's final netlist and the netlist synthesized from the new RTL on the same 65,536 biased
random values of every register, macro output and input port, with scan_en and test_mode low::

   registers compared: 11622, sink pins: 23244
   sinks that differ: 18
     u_coef_memory.failed_q[0]$_DFFE_PP_/D: 2565 of 65536 values      (and the other 15 bits alike)
     u_ring_node.out_data_q[0]$_DFF_PP0_/D: 72 of 65536 values
     u_ring_node.out_data_q[1]$_DFF_PP0_/D: 72 of 65536 values

In the new netlist, the error count adds ``_044688_``, an and2 of u_output.done_error_q with an or4 of four nand4 over
failed_q, and every gate of its carry chain behind that net has no match in the release, because its input changed. The
release's chain takes done_error_q at ``_065834_/B`` and ``_065835_/A``. Every partial product of that chain that matches a
release net already holds done_error_q (``_059661_`` is done_error_q & failed_q[14:0]), so none of them can detect all ones
without a loop through the patched input, and the sixteen-input detect was built from spares. For the ID, the difference of
bits 0 and 1 equals ``_001687_ & _001669_`` on every value (address_q == 0, and the read select of word 2), where the release
gives bit 0 high and bit 1 low. eco/patch.tcl holds the resulting edits with these notes.

The ECO stage
-------------

``make eco`` used 19 spare cells of centre clusters 2, 6 and 7 and lane cluster 1, routed the 51 nets that gained or lost a pin
inside an incremental global route and then in detail, and took 6.5 s::

   eco: 19 spare cells used, 51 nets routed again
   [INFO DRT-0199]   Number of violations = 21.      (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   wiring faults on 0 nets
   eco: 191095 cells, all as in the release
   final: worst slack max 0.803 tns max 0.000 worst slack min 0.086 tns min 0.000

In the first mapping the group of failed_q bits 12 to 15 closed in cluster 7, so the path from failed_q[14] crossed between
clusters 6 and 7 three times and met by +0.730 ns (the flow's extraction). Closing that group in cluster 6 left at most two
crossings on any path, and the new worst path of the patch, failed_q[14] to failed_q[15], met by +0.915 ns. The block's worst
path stays the decode builder's (+0.803 ns in the flow), as in release 1.1.

==================================  ==================  ==================
figure                              release 1.1         ECO
==================================  ==================  ==================
setup, slow (sign-off)              +0.796 ns           +0.796 ns
hold, fast (sign-off)               +0.082 ns           +0.082 ns
worst path of the patch (flow)      -                   +0.915 ns
power (sign-off)                    102.81 mW           102.82 mW
cells added, removed, resized,      -                   0, 0, 0, 0
moved (sign-off frozen)
nets rerouted (sign-off frozen)     -                   56
==================================  ==================  ==================

The sign-off figures are from ``signoff run signoff/ec_engine_eco.toml --only logic,timing,layout``, which passed all 21
checks, frozen among them. Of its 56 rerouted nets, 51 are the patch's and 5 are neighbours that the router moved
(``_030614_``, ``_030615_``, ``_045530_``, net7854 and u_coef_memory.cycles_q[3]).

Checks of the patch
-------------------

``make eco_check`` holds the ECO netlist to the resynthesized one: 0 of 23,244 sink pins differ on 65,536 values. On the
release's netlist, the bad input, it fails with the 18 pins above. ``make equiv`` on the ECO netlist with the resynthesized
RTL's hints: EQUIVALENT in 8.5 s. The frozen check of sign-off holds ports, pins, pin order, outline, placement, base layers,
clock tree and netlist, and TopVia1 and TopMetal1. Its ``layers`` key names the layers that must stay as released, so the
layers that the patch changes are given by the mask list. The 19 spare cells and the four cells whose input pin moves to a
spare's output (``_065834_``, ``_065835_`` and the D pins of out_data_q[0] and [1]) are listed under ``except``. With the
changed layers listed under ``layers`` the check failed on them (Metal1 52 changes and so on), and with only the spare cells
listed its netlist item failed on those four cells.

``make mask_list`` (release 1.1 GDS against the ECO GDS)::

   layer           layer/datatype     first    second  removed  added
   Metal1.drawing  8/0              5265382   5265465      100    183
   Metal2.drawing  10/0             2739608   2739736      437    565
   Via1.drawing    19/0             1968652   1968693       81    122
   Via2.drawing    29/0             1074682   1074762      115    195
   Metal3.drawing  30/0             1241764   1241968      253    457
   Via3.drawing    49/0              555302    555358       20     76
   Metal4.drawing  50/0              208607    208752       33    178
   Via4.drawing    66/0              267037    267076        0     39
   Metal5.drawing  67/0               64330     64398        0     68
   mask layers that differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

No base layer differs. ``make mask_diff_selftest`` planted one Activ box and removed one Metal2 wire in a copy of the release
GDS, and the comparison failed on Activ (1 added) and listed Metal2 (1 removed), as it must.

The bench
---------

The malformed run now sends 65,826 single-beat groups on a slot that is not valid through the ports, eight cycles a group, and
reads ENGINE_READ at 0xfffe, at 0xffff and 300 groups later (still 0xffff, completed count wrapped to 310). Its time grew,
which takes the bench past the sign-off command's 40 s aim (it prints a note, not a failure):

=====================================================  ============  ============
run                                                     before        after
=====================================================  ============  ============
malformed, RTL, Verilator                               0.25 s        33.9 s
all twelve runs, RTL, Verilator                         12.7 s        44.9 s
malformed, ECO netlist, sign-off gate simulation        -             59.2 s
malformed, ECO netlist, four-state (make netlist_bench) -             121 s
=====================================================  ============  ============

Sign-off's gate simulation passed 24 of 24 runs on the resynthesized netlist and the ECO netlist (134 s), and
``make netlist_bench`` 12 of 12 on the ECO netlist. Sign-off's own draw put no mutant on the new logic (30 of 30 and 19 of 20
caught, the unreachable survivor 101 as before). ``make revision_mutants`` caught all eight of its own mutants (error count
wraps, saturation inverted, detect on 15 bits, detect one bit short, detect as an OR, completed count held, ID 0xec03 and
0xec00), and a comment-only patch, the bad input, was reported as a survivor and failed the target.

Not done: the patch changes nine masks; holding Metal1 and Metal5 by routing the patch's nets on Metal2 to Metal4 alone was not
tried.
