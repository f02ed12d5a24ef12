Metal5 straps over the core
===========================

The core grid was first built with Metal1 rails and TopMetal1 straps alone, because adding
east-west Metal5 straps stopped the grid builder. The straps were tried at 2 um width, 50 um
pitch and 10 um offset::

   [WARNING PDN-0178] Remaining channel (4.8000, 11.1200) - (2265.1200, 26.6800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (4.8000, 33.8000) - (2265.1200, 49.3600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Diagnosis
---------

Each reported channel is a band of about 15.6 um centred on one Metal5 strap and running the
full width of the core, so the macro grid is not the cause (the same error appears with the
macro grid left out). A Metal5 strap runs parallel to the Metal1 rails. Where it lies over a
rail, or within spacing of the Metal5 landing of that rail's stack, every stack from that rail
to TopMetal1 is dropped, because the strap covers the rail along its whole length. Those rails
then have no connection at all, and the builder reports them as channels that it cannot
repair. A pitch of 50 um and an offset of 10 um put the straps at arbitrary heights against the
3.78 um rows.

Fix
---

The Metal5 straps are centred in a row, and the pitch is an even number of rows, so that the
straps of both nets fall between rails: pitch 20 rows (75.6 um), offset 2.5 rows, width 2 um.
The macro grid keeps its Metal5 straps at 20 um pitch, which cross the SRAM's Metal4 supply pins
in both orientations.

==========================  ========================  ===========================
Straps (width, pitch, off)  Channels reported         Result
==========================  ========================  ===========================
2.0, 50, 10 um              80                        PDN-0179, no grid
1.0, 50, 10 um              52                        PDN-0179, no grid
2.0, 50, 10, no macro grid  83                        PDN-0179, no grid
2.0, 37.8, 1.89 um          0                         both nets connected
2.0, 75.6, 9.45 um          0                         both nets connected (kept)
==========================  ========================  ===========================

Later runs moved the TopMetal1 straps into pairs (run 04) and left the Metal5 straps as here.
No TopMetal2 is drawn. TopMetal1 covers about 8% of the core (two 4 um straps every 100 um),
below the kit's global density range of 25 to 70%, which holds once the chip's fill is added;
density was not checked on the block. Static IR drop and current density were not run here.
