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
top ECO            round 1 running at 07:05         1 round, 0 router violations
top sign-off       not reached at 07:05             running at 07:05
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
obstruction), which the ECO's clean-up rounds route again.

The final top's ECO round took the new swaps for 5 drivers, then inserted
20 buffers for slew and 119 for hold, and its route ended with no
violation. After the last swap round the flow's report read setup
+16.1 ps and hold +4.0 ps. The base top's first round took 10 swaps and
inserted 38 slew and 87 hold buffers (130 cells with the clock-leaf
buffers).

Not run or not judged
---------------------

This record was written while the run went on. At 07:05 neither top had
a verdict, and the own checks, the hand-off views, the revision comparison
and the summary had not run. The figures above are from the flow's logs,
not from sign-off, for the tops.

The DRT-1231 stop itself is still not explained. It was avoided here
because the base slice's ECO no longer routes; an ECO that has to route
new cells on a slice could meet it again.
