clean-signoff-7: make signoff after the three RTL mends
=======================================================

``make signoff`` ran from a fresh clone into an empty build folder on a new
host (15 cores, 47 GB), at 21:17 on 2026-12-24. The clone held ``1949353``
with the three mends of ``c7b2661``, ``993fc39`` and ``e899494`` applied as
one local change: response order across the two ports, the scrub count
halving at a region's first decided read, and the configuration bridge
under ``hresetn`` alone. Its RTL, patch and flow equal those of ``ee90c27``
except two comments in ``rtl/cfg_bridge.v``, so the netlists differ from
that commit's only in the source line numbers that Yosys keeps. The
bench cases for the three faults (``1c7bcec``, ``b2b8d1f``) were not in the
clone, so the final slice's sign-off ran the bench as it was before them.

This host is about four times as fast as the last one: both slices were
routed, with 0 violations, 72 minutes after the start (2 h 40 min in
clean-signoff-5).

What the run reached
--------------------

================== ================================ ================================
step               base                             final
================== ================================ ================================
slice route        22:29, 0 violations              22:29, 0 violations
slice ECO          failed, DRT-1231 (below)         passed
slice sign-off     not run                          SIGNOFF PASS, 30 passed
top                not run                          detailed route running at 23:56
================== ================================ ================================

Final slice sign-off, against clean-signoff-5 (the RTL before the mends):

========================== ================= =================
figure                     clean-signoff-5   clean-signoff-7
========================== ================= =================
setup slack (SS)           +3.8 ps           +18.8 ps
hold slack (FF)            +6.3 ps           +9.9 ps
static IR drop             0.56%             0.63%
power (TT)                 36.75 mW          36.63 mW
clock skew                 not read          21.6 ps
mutants (all, control)     not read          93.3%, 100%
DRC                        0                 0
========================== ================= =================

The base slice's ECO
--------------------

The base slice's second ECO (``eco_repair.tcl``) inserted 15 buffers on
nine nets for slew (place6413/A at 322.8 ps against 320), legalized them and
routed again. The detailed router stopped in its third iteration:

.. code-block:: text

   [INFO FLW-0960] ECO added 15 cells, resized 0 and moved 0, 24 nets to route again.
   [INFO DRT-0199]   Number of violations = 192.
   [INFO DRT-0199]   Number of violations = 22.
   [ERROR DRT-1231] Pin u_table.set\[425\]$_DFFE_PP_/SE does not have access point
   Error: eco_repair.tcl, 383 DRT-1231

The error came again at the same pin when the ECO was run a second time on
the same database with the same thread count, so it does not depend on the
order of the router's threads. What was read:

- The flop is an SDFHx1_ASAP7_75t_L in MX orientation, and it had that cell
  in the routed database before the ECOs. Its SE pin is on ``net8150``
  (the scan enable, driven by ``place8151``, 34 pins), which the ECO did not
  change: the net kept its pins and its wire.
- None of the 15 new cells is within 17 um of the flop, and no cell abuts
  it in its row (fill removed).
- The router counted 519 unique instances in the detailed route and 530 in
  the ECO's route, where the threshold-voltage swaps and the new buffers add
  cells. The pin had an access point in the detailed route.
- A known report of the same message (OpenROAD issue 6344) describes a pin
  whose access point is found by pin access but not by the routing that
  follows.

A trial run that kept one free site beside every new and resized cell in
the ECO's legalization failed at the same pin, so that change was not
kept. The cause is not found, and the base revision's layout and sign-off
did not run in this build folder. Neither did the final top's ECO, which
uses the same script.

Not run
-------

The base slice's sign-off and views, both tops' sign-off, the own checks,
the hand-off views and the revision comparison did not run before this
work stopped. The final top's detailed route was still running when the
figures above were written.
