clean-signoff-8: make signoff with the mended RTL and the swap-first ECO
========================================================================

``make signoff`` ran from a fresh clone into an empty build folder on the
host of clean-signoff-7 (15 cores, 47 GB), from 01:49 on 2026-12-25. The
clone held ``8a186bc``. At 02:11, while both slices were still in
placement, it was brought forward to ``ca268a6``, which changes only
``flow/lib/eco_repair.tcl``, so every stage that ran had the flow of
``ca268a6``. The RTL and the final revision's patch are those of
``ee90c27``, which carry the three mends of ``c7b2661``, ``993fc39``
and ``e899494``.

The ECO change
--------------

In clean-signoff-7 the base slice's second ECO inserted 15 buffers on nine
nets for three slew violations (``place6413/A`` at 322.8 ps against 320)
and then stopped in the detailed router on DRT-1231 at a scan flop's SE
pin that the ECO had not touched. ``ca268a6`` changes the ECO in three
ways:

- a logic cell that drives a load over the slew limit first takes its
  SLVT twin, before the incremental global routing session, and keeps its
  wires;
- ``repair_design`` runs only where a slew, capacitance or fanout
  violation is left, since its 10% margins otherwise buffer nets that are
  within the limits;
- a round whose changes are all threshold-voltage swaps writes the
  database without running the detailed router.

On a copy of clean-signoff-7's routed base slice, one swap cleared all
three violations and the ECO routed nothing. Before the swaps were moved
ahead of the global routing session, a trial with the swap inside it lost
the wires of four nets, which would have been routed again.

What the run reached
--------------------

================== ================================ ================================
step               base                             final
================== ================================ ================================
slice route        0 violations                     0 violations
slice ECO          1 slew swap, nothing routed      no change
slice sign-off     SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
top route          1 violation (a short at M6)      0 violations
top ECO            stopped on DRT-1231 (below)      1 round, 0 router violations
top sign-off       not run                          SIGNOFF FAIL, 29 passed, 2 failed
================== ================================ ================================

Both slice ECOs read the same violations as in clean-signoff-7, so the
routed slices are the same databases as there. The base slice's ECO log:

.. code-block:: text

   place6413/A                           320.00  322.82   -2.82 (VIOLATED)
   [INFO FLW-0971] Slew swaps, round 1: 1 drivers took their SLVT twin.
   [INFO FLW-0972] No slew, capacitance or fanout violation is left, so repair_design does not run.
   [INFO FLW-0960] ECO added 0 cells, resized 0, swapped 1 and moved 0, 0 nets to route again.
   [INFO FLW-0973] No net to route again; the detailed router does not run.

Slice sign-off, against the release runs (the RTL before the mends):

========================== ================= ================= ================= =================
figure                     base, release     base, this run    final, release    final, this run
========================== ================= ================= ================= =================
setup slack (SS)           +11.7 ps          +14.9 ps          +3.8 ps           +18.8 ps
hold slack (FF)            +10.3 ps          +9.1 ps           +6.3 ps           +9.9 ps
clock arrival, skew (SS)   209.6, 21.6 ps    207.0, 28.2 ps    208.4, 26.0 ps    209.8, 23.8 ps
static IR drop             0.86%             0.80%             0.56%             0.63%
utilization                49.4%             49.4%             50.8%             50.7%
mutants (all, control)     93.3%, 95.0%      93.3%, 100%       93.3%, 95.0%      93.3%, 100%
lines, branches            99.3%, 98.1%      99.3%, 98.1%      99.3%, 98.2%      99.3%, 98.2%
lookup rate, hit latency   534.3, 7          534.3, 7          534.3, 7          534.3, 7
========================== ================= ================= ================= =================

The tops
--------

The final top's detailed route took 25 iterations and about 78 minutes
and ended with no violation. The base top's took 19 iterations after it,
as the revisions take turns at the router, and ended with one short on M6
at the slice edge (``tag_rsp_data_1306_slice`` against the slice's
obstruction), which the ECO's clean-up rounds would have routed again.

The final top's ECO round took the new swaps for 5 drivers, then inserted
20 buffers for slew and 119 for hold, and its route ended with no
violation. After the last swap round the flow's report read setup
+16.1 ps and hold +4.0 ps. The base top's first round took 10 swaps and
inserted 38 slew and 87 hold buffers (130 cells with the clock-leaf
buffers).

The base top's ECO stopped in its detailed router, in the third
iteration, on the same error as the base slice in clean-signoff-7, again
at a scan pin of a flop that the ECO had not touched:

.. code-block:: text

   [INFO FLW-0960] ECO added 130 cells, resized 7, swapped 34 and moved 0, 274 nets to route again.
   [ERROR DRT-1231] Pin gen_request\[6\].u_req_arbiter.u_stage.spare_data_reg\[22\]$_DFFE_PP_/SI does not have access point
   Error: eco_repair.tcl, 474 DRT-1231

So the base revision's sign-off ends at its build step. Avoiding the route
was enough for the slice, whose only repair was a swap, but not for the
top, whose round must route 130 new cells. Both stops were at the SE or SI
pin of a scan flop in the third iteration; nothing more of the cause was
found.

The final top's sign-off ended SIGNOFF FAIL with 29 checks passed
(setup +13.9 ps, hold +6.2 ps, IR 1.54%, 302.3 mW, clock skew 80.7 ps) and
two failed. The record check read 12,431 synthesized cells against the
12,163 of runs/signoff.csv (2.2%, the cells that the mends add, against
2%); the file still holds the tops' figures of the RTL before the mends.
The clocks check failed on one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 914 s
           fail port_skew/func/SS/clk: 0.052388 ns (at most 0.05),
           u_bm_arbiter.gen_hold[1].record_reg[2]$_DFF_P_/CLK at 0.5773, mean 0.5249; 1 of 383 port registers over

That register hangs on the gated leaf
``clknet_2_2__leaf_u_bm_arbiter.gen_hold[1].u_hold_gate.gated_clk`` (a
BUFx24 driving 14 loads), not on a leaf that the ECO split. The release's
final top read 22.8 ps of port skew.

The rest of the run
-------------------

``make signoff`` ended at 08:38. For the final revision the own checks
ran on the final top: flat timing failed (insertion 617.4 ps at SS
against 600; skew 86.7 ps, within 100) and the trunk check failed, as in
earlier runs (rows flat_timing and check_trunk in signoff/pending); the
others passed. Its hand-off views were written into build/views/final
from a top that did not pass sign-off. The revision comparison failed at
both levels on the base's missing flat timing files and the final's
insertion, and the summary lists the base top as having no report.

================== ========== ========== ========= ======== ========== ==========
run                verdict    setup ns   hold ns   IR %     power mW   mutants %
================== ========== ========== ========= ======== ========== ==========
tag_slice          PASS       0.01494    0.009051  0.7961   36.64      93.33
sabugal_tag        no report
tag_slice_final    PASS       0.01881    0.009915  0.6316   36.62      93.33
sabugal_tag_final  FAIL       0.0139     0.006244  1.537    302.3      96.67
================== ========== ========== ========= ======== ========== ==========

Not run
-------

The base top's sign-off, own checks and hand-off views did not run. The
tops' figures above are from the flow's logs unless a sign-off line or
the summary is quoted.

