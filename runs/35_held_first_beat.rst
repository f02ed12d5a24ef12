Held first beat
===============

A group's first beat that is accepted while both banks hold unread groups waits in the ingest's input register and skid
entries. Up to commit a8fdcf2 the ingest took that beat's row count and slot validity, the geometry check of each waiting
beat and the wait on a busy slot when the beat entered its bank, from the slot table and geometry as they stood then. A
SLOT_WRITE, GEOMETRY_WRITE, COEF_WRITE or DECODE_BUILD sent while the beat waited therefore acted on the group as if it had
arrived after the command, against the interface specification (Ingest, Output, Errors, Requests that meet).

Mend
----

Commit f42c301 evaluates the geometry check of every beat, and the slot's row count and validity for the group, in the cycle
after the edge that accepts the beat, and carries them with the beat: the geometry check as one more bit of each skid entry,
the row count, validity, a wait flag and an error flag in registers of each entry. A beat accepted while a coefficient write
or decode build works on its slot keeps the wait flag and reloads row count and validity from the table in the first cycle
in which the command has left the slot. A coefficient write or decode build that the core takes on the slot after that
sets the entry's error flag, which the group's error bit then takes when it enters its bank. The bank logic is unchanged.
The interface specification states the rule in the table of requests that meet (commit 4219959).

Bench
-----

tests/held_beat/held_beat_tb.sv (commit 6f99db4) is an extra bench of the sign-off's coverage and mutant checks, written
from the specification without the ingest's RTL. With m_axis_tready low, two groups of 32 strips fill both banks, the first
beat of a third is accepted and waits, and about 600 core cycles later (4 us for the coefficient cases) a command is sent and
answered before m_axis_tready rises. Every beat is checked for count, row, offset, TLAST, error bit and, where clean, data
against the reference model. A control case sweeps a first beat over 16 cycles around a COEF_WRITE that is already running.

================================ ========================== ================================ =============================
case                             expected                   before the mend (a8fdcf2 RTL)    after (f42c301)
================================ ========================== ================================ =============================
1, SLOT_WRITE rows 3, 180 MHz    56 clean beats             24 clean beats                   56 clean beats
1b, SLOT_WRITE valid 0           56 clean beats             8 beats, all in error            56 clean beats
2, GEOMETRY_WRITE 24+8           56 beats, all in error     56 clean beats                   56 beats, all in error
3, COEF_WRITE, 155 MHz           24 beats, all in error     24 clean beats, new word         24 beats, all in error
3b, DECODE_BUILD                 24 beats, all in error     16 clean beats                   24 beats, all in error
3c, failing DECODE_BUILD         64 beats, all in error     8 beats of row 0, in error       64 beats, all in error
control, running COEF_WRITE      waiting groups clean       pass                             pass
================================ ========================== ================================ =============================

The simulator runs it in 1.5 s. Before the mend the sign-off's coverage check failed on it. Its mutant draw after the mend
caught one more mutant with the new bench only (0, the fifo-count term of the head's wait select); the locked bench alone
catches 93.3% and 95.0% of the two draws. The locked bench and tests/slot_busy pass unchanged.

Three passages of the specification that this work touched were also checked by a probe bench that is not kept in the tree
(it read the read sequencer's issue signal and the command executor's state by hierarchical names): the read schedule of the
section Read schedule and latency (4,072 to 4,352 reads of 60 groups for each of five seeds, n from 1 to 24 strips, row
counts 8, 5, 3 and 1, invalid slots and one-beat groups, no read off the stated edge), and the receipt and answer bounds of
Core commands (300 commands at each grade: receipt at most one ring cycle and four core cycles after word 3, answer at most
six core and four ring cycles after receipt, each one synchronizer cycle inside the stated bound).

make signoff of both outlines at 6f99db4
----------------------------------------

Both outlines were built from fresh clones with empty build folders, ``make signoff SIGNOFF_FLAGS=--record`` first
(15:12 to 16:06 for its two sign-off runs) and ``make signoff OUTLINE=r12 SIGNOFF_FLAGS=--record`` once those had ended::

   SIGNOFF PASS ec_engine_f180: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ec_engine_r12_f180 (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, ...
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stripe_buffer.g_pair[0].enable_b_q$_DFF_P_/D 0.7724 ns
        (at most 0.75), u_stripe_buffer.g_pair[1].enable_b_q$_DFF_P_/D 0.7506 ns (at most 0.75)

The lock check is not applicable in a clone outside the project's checkout. The 1.5:1 block's final DEF has md5
d93c6be5febffcd08b69a76c4d899c9f and is signed off at both grades. Its own checks all passed (floorplan, clock tree,
equivalence, four-state, scan shift, grid, clock-path slew, slices, path classes, density report, netlist bench, reset race),
the hand-off read back 18 views and the CDL, and the integration trial passed. The LVS of the CDL with the SRAMs extracted
failed in the kit's SRAM as before (27:22 wall, 2.4 GB). The last part, the LVS with the SRAMs as black boxes, was stopped
by hand with its make run when the derivative's run was stopped, and ran again on its own in the same clone, 17:06 to
17:33 beside the derivative's sign-off runs of run 36::

   lvs_blackbox: ec_engine.gds matches ec_engine.cdl (deep mode, 27:07.82 wall, 2.5 GB peak,
                 RM_IHPSG13_1P_256x64_c2_bm_bist as black boxes)

=================================== ==================== ==================== ====================
figure, 1.5:1 block                 release 2.3          run 35, 180 MHz      run 35, 155 MHz
=================================== ==================== ==================== ====================
synthesized cells                   66,238               66,371               66,371
power at the workload, slow         101.15 mW            100.97 mW            91.46 mW
clock, sequential, combinational    19.93, 42.92, 16.05  19.77, 43.01, 15.95  17.26, 38.39, 14.93
setup, slow corner                  +0.422 ns            +0.227 ns            +1.123 ns
hold, fast corner                   +0.071 ns            +0.082 ns            +0.082 ns
IR drop, VDD and VSS                2.45, 1.49 mV        1.32, 1.53 mV        1.14, 1.32 mV
clock insertion, skew, slow         2.037 ns, 114 ps     1.929 ns, 139 ps
SRAM clock lead, slow               1.027 to 1.087 ns    1.001 to 1.061 ns
clock-path slew, worst              0.112 ns             0.125 ns
grid current, worst Metal1          29.9%                36.1%
=================================== ==================== ==================== ====================

The 180 MHz setup path is the one that bounds this block: ingest fifo count to take and the stripe buffer's bank B address
(u_ingest.fifo_count_q[0] to u_stripe_buffer.g_pair[0].addr_b_q[6]), at +0.227 ns on sign-off. The power goal holds with
1.83 mW to spare. The register skew came to 139 ps against the 150 ps limit, 25 ps more than release 2.3's draw.

Derivative
----------

The derivative's net from rebuffer17981 (inv_16, at 856, 505 um) to the bank B enables of pairs 0, 1 and 2 runs about 1,400
um up the column. Its sign-off parasitics give it 2,791 ohms, the flow's 1,354 ohms, with the same 0.35 pF of wire, so the
flow read 0.39 ns at the far pin where sign-off read 0.77 ns. Sign-off's extraction sets the technology LEF's cut
resistances (20 ohms a cut on Via1 to Via4) before it extracts with the kit's rules, while the flow keeps the 2 ohms that
the platform's RC script gives. Over the 1,485 nets above 200 ohms, sign-off's resistance was 1.6 to 2.8 times the flow's
(10th to 90th percentile). Setup hardly moves with it (+0.328 ns in the flow and at sign-off), which is why the flow's
timing agreed. Run 36 gives the final stage a view with the LEF's cuts.
