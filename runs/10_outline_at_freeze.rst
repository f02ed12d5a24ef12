Outline at RTL freeze
=====================

The layouts up to run 09 used the planned outline of 2,270 x 1,510 um, sized before synthesis. At RTL freeze the plan's rule
was applied to the synthesized netlist (``make outline``): every flop counted as sg13g2_sdfrbpq_1, the 4,901 synthesis buffers
left out, the nine macros and 0.04 mm2 of clock and hold cells at 62% of the core.

::

   cells 1,274,942 um2 (11352 flops as sg13g2_sdfrbpq_1, 4901 synthesis buffers left out)
   macros 838,625 um2, clock and hold cells 40,000 um2, total 2,153,566 um2
   core at 62%: 3,473,494 um2 needed, 2290.08 x 1519.56 um given (61.9%)
   die 2300 x 1535 um, die_area_um2 3,530,500

The planned core held 3,378,996 um2, which the rule fills to 63.7%, so the die grew to 2,300 x 1,535 um. Only the two outline
settings changed. Every other object is placed by query, and the flow ran through GDS unchanged.

=====================================  ==================  ==================
Figure                                 2,270 x 1,510 um    2,300 x 1,535 um
=====================================  ==================  ==================
starting utilization (check, no        62.7%               60.7%
clock and hold allowance)
placed utilization                     66.3%               64.2%
final setup at slow (flow)             +0.931 ns           +0.830 ns
final hold at fast (flow)              +0.088 ns           +0.098 ns
clock insertion / skew at slow         1.848 / 0.132 ns    1.865 / 0.147 ns
macro lead at slow                     1.032 to 1.114 ns   1.029 to 1.102 ns
=====================================  ==================  ==================

The register skew at slow (0.147 ns) is now 3 ps under its limit of 0.150 ns, the least margin of any clock figure.
