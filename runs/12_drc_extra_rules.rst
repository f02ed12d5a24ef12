DRC with the kit's extra rules
==============================

The whole sign-off runs of run 11 and of ``make signoff`` at commit a369625 left the kit's extra DRC rules out
(``[decks] extra_rules = false``, as at a release of a block over 10,000 cells). The extra rules were then run alone on the same
layout, from a copy of the configuration with ``extra_rules = true``, as ``signoff run ... --only drc``::

   PASS  drc          3 of 3 items passed, 2060 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Every deck, the main rules and the six parts of the extra rules, gave no marker. The extra rules took 34 minutes, most of it in
one part that runs on a single core. The configuration now runs them in every whole run, so ``make signoff`` takes about
45 minutes. The density rules were not run, and TopMetal1 covers about 8% of the block against the kit's minimum of 25%, which
is left to the chip's fill.

``make signoff`` at commit 8227fd5 then ran the whole sign-off with the extra rules from a clean build folder in 39 minutes:
SIGNOFF OPEN with 29 checks passed and the drc check clean (2,185 s), gate simulation open as in run 11.
