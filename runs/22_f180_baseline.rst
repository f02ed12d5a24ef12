Baseline at 180 MHz
===================

The faster grade closes ec_engine at a core period of 5.555 ns (180 MHz) in the outline, pins and cycle behaviour of release
1.2. The baseline is the current RTL (commit ca1cbb0) built by the flow as it stood, with four changes that the grade needs
before anything can be judged:

- the SDC takes the core period from CORE_PERIOD (5.555 ns here, 6.451 ns where it is unset) and limits data transitions to
  0.75 ns, and the flow repairs slew against 0.67 ns;
- before the clock tree, the macro clock pins carry the planned lead (1.025 ns, the middle of the tree's target) as an ideal
  latency, so that placement and its repair see the SRAM read and the macro inputs as the tree will leave them;
- the SRAM's Liberty views are run-time copies whose output capacitance limit is 0.064 pF in the library's unit, in place of
  6.4e-14, which the flow read as almost zero (the release 1.1 flow warned RSZ-9601 on all 576 SRAM outputs; this one on none);
- the path-class table counts the failing endpoints of each class and adds the clock-tree stage.

Path classes
------------

``make path_class_table`` on the baseline, setup at the slow corner and hold at the fast corner, in ns, with the number of
failing endpoints in parentheses. Placement has ideal clocks with the macro lead, the tree stage propagated clocks on placement
estimates, and the routed stage the flow's extraction with each corner's capacitance.

=================== =============== ========== =============== ==============
class               placed          tree       routed          hold, routed
=================== =============== ========== =============== ==============
SRAM read           +0.610 (0)      +0.479     +0.447 (0)      +1.280 (0)
bank select         +0.889 (0)      +0.512     +0.573 (0)      +0.226 (0)
macro inputs        +2.995 (0)      +2.771     +2.767 (0)      +0.111 (0)
coefficient hop     +2.872 (0)      +2.917     +2.697 (0)      +0.229 (0)
lane data fanout    +1.852 (0)      +1.499     +1.315 (0)      +0.436 (0)
m_axis_tready       +0.768 (0)      +0.602     +0.548 (0)      +0.125 (0)
west ports          +1.018 (0)      +0.819     +0.744 (0)      +0.097 (0)
east ports          +1.972 (0)      +1.851     +1.878 (0)      +0.099 (0)
ring ports          +5.733 (0)      +6.195     +5.818 (0)      +0.102 (0)
crossings           +3.024 (0)      +3.707     +3.600 (0)      no check
reset release       +1.359 (0)      +0.547     +0.327 (0)      +0.265 (0)
scan shift (shift)  +28.287 (0)     +27.864    +27.781 (0)     +0.104 (0)
all paths           +0.395 (0)      +0.441     +0.171 (0)      +0.097 (0)
=================== =============== ========== =============== ==============

No class fails at 5.555 ns at any stage. The worst routed path is in the decode builder, from operand_q[7] through a chain of
thirteen slew, fanout and rebuffer cells (load_slew*, fanout*, rebuffer*) into mem_wdata_q[31], the kind of weak-driver chain that repair leaves on a
long net while it meets timing. Bank select loses 0.38 ns from placement to the tree and the reset release 0.81 ns, the SRAM read
and the ports 0.1 to 0.3 ns, each at the tree. The respin's ingest path (fifo_count_q into wdata_byte_q), which the design
review put at about -0.42 ns, is in no class, and the worst routed path of this draw is not on it.

Sign-off timing at 180 MHz
--------------------------

``signoff run signoff/ec_engine_f180.toml --only timing`` on the baseline::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=5.555 setup_slack_ns=0.22207 hold_slack_ns=0.081801 ... clock_latency_ns=1.7344
            clock_skew_ns=0.1221 port_skew_ns=0.0614 clock_slew_ps=76.685

So the baseline already meets 180 MHz at sign-off, by +0.222 ns of setup and +0.082 ns of hold. What the grade still needed was
in the other findings: the flow's own reading of the same layout found the macro clock spine input at 0.15 ns against the 0.14
ns clock-path limit on the slow corner's scaled wires (sign-off's clock check passed it), global route ended one track over the
adjusted capacity at the mouth of the coefficient channel, and the west column had no spare cells. Run 23 takes these up.

The lead as an ideal latency
----------------------------

With CHECK_IDEAL_LEAD=0 the table leaves the lead out before the tree. On the placed database of the closing layout (run 23)
the SRAM read then reads -0.415 ns on 640 endpoints and the macro inputs -0.279 ns of hold on 658, where they read +0.610 and
+0.746 ns with it. The macro-input setup reads 4.019 ns without the lead against 2.994 ns with it, about the 1 ns that the tree
takes away. Note that the ideal lead is the slow corner's, so hold into the macros at the fast corner (lead about 0.42 ns)
reads optimistic before the tree; only the tree stage and later judge it.
