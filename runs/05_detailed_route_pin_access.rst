Detailed routing: macro pin access
==================================

The first detailed route stopped before routing::

   [ERROR DRT-0073] No access point for u_stripe_buffer.g_pair\[0\].u_sram_b.u_macro/A_DOUT[5]
   (RM_IHPSG13_1P_256x64_c2_bm_bist). 105 pins have none ... Fixed metal, fill, blockages,
   neighbours or the die's edge shut them in.

Diagnosis
---------

The SRAM pins are 0.26 um squares of Metal2 on the macro edge. The channel's outer rail stood
0.5 um from that edge, and at every TopMetal1 strap the rail carries a 4 um wide stack with pads
on Metal2 to Metal4. A pin within a strap's width (A_DOUT[5] at x = 106.8 um against a strap
centred at 104.8 um) had no way out: the Metal2 pad blocks the stub, and 0.28 um of gap leaves
no room for a via to Metal3. The pin pitch of about 2.5 um puts one or two pins under every
strap, so moving the straps cannot avoid it.

Fix
---

The gap between each macro's pin edge and the channel's outer rail (rail_clearance) was
widened. At 2.0 um the pins routed, but the back edge of each macro then came within 0.19 um of a
row line, and the rail there overlapped the macro's Metal1 obstruction::

   violation type: Short
   	srcs: net:VDD inst:u_stripe_buffer.g_pair\[3\].u_sram_b.u_macro
   	bbox = (40.0000, 49.3200) - (824.4800, 49.3600) on Layer Metal1

At 1.5 um the back edge stands 0.69 um from the nearest row line, and the floorplan script now
stops when that clearance, less half a rail, falls under 0.2 um.

=================  ===========================  ==========================
rail_clearance     Pins without access          Router violations left
=================  ===========================  ==========================
0.5 um             105 (route stopped)          not routed
2.0 um             0                            10 (Metal1 rail shorts)
1.5 um             0                            0
=================  ===========================  ==========================

The column grew by about 9 um and still fits the core with its halo. The channels keep 15 rows.
