Scan chains ending on known flops
=================================

The four-state reset check failed on the placed netlist::

   netlist: xcheck: 255 core and 83 ring samples after reset, 255 unknown, 0 not low during reset
   xcheck: scan_out[7:0] unknown in 255 samples

The stitch ended seven of the eight core chains on datapath registers without a reset
(capture, lane data, accumulator and queue registers), so scan_out[7:0] stayed unknown after
reset in functional mode. Chain 8 ended on the ring node's out_frame_q, which has a reset.

Diagnosis
---------

A chain end must be known from reset on. A structural analysis was added to the stitch:
unknowns start at flops without a reset and at the macro outputs and run forward through logic
and clock gates; a flop with a reset passes them on when its data, clock or reset input is
unknown. The first version took every flop whose reset pin is driven straight from a port as
having no reset, so the reset synchronizers counted as unknown and every reset net with them::

   Error: scan_stitch.tcl, 241 no flop with a known state after reset can end chain 0

With that corrected, 60 flops were found known, but only the two core reset synchronizer
stages lay in the core domain. The analysis cannot see an enable that stays low after reset.

Fix
---

The registers of the control outputs (s_axis_tready, m_axis_tvalid, m_axis_tlast,
m_axis_tuser, ring_out_frame, ring_out_data) count as known too, since the four-state check
requires those outputs known after reset. Each chain ends on the known flop nearest its
scan_out pin. No synchronizer stage, first or second, may end a chain. The stitch also renames
the constant net that synthesis had named after scan_out[0], which the netlist writer renamed
(STA-3592) and which would not have matched its SPEF.

=======  ===============================================  ====================================
Chain    Last flop before                                 Last flop after
=======  ===============================================  ====================================
0        capture_a_byte_q of pair 0                       u_ingest.tready_q
1 to 6   lane data, accumulator and hold registers        u_output.port_user_q (six bits)
7        u_output.queue_q[2][0]                           u_output.port_valid_q
8        u_ring_node.out_frame_q                          u_ring_node.out_frame_q
=======  ===============================================  ====================================

==================================  ===========================  ===========================
Check                               Before                       After
==================================  ===========================  ===========================
four-state check, placed netlist    FAIL, 255 unknown samples    pass
four-state check, final netlist     not run                      pass
scan shift, final netlist           pass                         pass, 9 chains, 96 bits each
nets over fanout 8 (placed)         clocks only                  clocks only
scan_en loads on its port net       1 (buffer tree)              1 (buffer tree)
==================================  ===========================  ===========================

The core chains end at the east port registers, so chains 1 to 7 each carry one long hop to the
north edge, which repair buffers. Shift timing has over 1.8 ns of setup slack at slow.
