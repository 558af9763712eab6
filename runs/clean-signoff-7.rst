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
top                not run                          detailed route stopped at 00:01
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

Three trials on copies of the database, each with the ECO script run by
the flow's ``run`` target at eight threads:

========================================== ====================================
trial                                      result
========================================== ====================================
one free site beside every new and resized DRT-1231 at the same pin
cell in the ECO's legalization
the ECO on the routed database without the DRT-1231 at the same pin (185, then
threshold-voltage swaps                    21 violations before it)
``detailed_route -no_pin_access``, which   DRT-0218, a guide not connected for
takes the access points stored in the      ``net13812``, a net of a new buffer
database
========================================== ====================================

A fourth trial caught the error and then took the wires off every signal
net and routed the whole slice again from the ECO's guides, with 64
iterations as in the detailed route. That route got past the pin, so the
pin can be reached when no wire stands, but it stopped at 21 violations
(15,473 after its first iteration, 2,381 after the second), and its first
clean-up round routed the same 13 nets again (three clock nets among them)
and came back to 21. The second round was still running when this was
written. The main detailed route of the same slice had ended with none.

So neither the swaps nor the new cells' places cause it. What is left is
that the ECO's pin access runs on a routed database, where the other nets'
wires stand, while the detailed route's ran before any wire was drawn. That
is supported by the fourth trial but not shown. None of the trials was
kept. The base revision's layout and sign-off did not
run in this build folder, and the final top's run was stopped in its
detailed route at 00:01 to give the trials memory, so no top ECO ran.

Function checks with the new cases
----------------------------------

On ``ee90c27`` (the mended RTL with the three new cases), outside this build
folder: ``make ci-function`` passed bench, coverage and mutants at both
levels. The survivors are slice 1 (the reset of the walker's
``halve_owed`` inverted, seen only at a region's second pass), slice 7 (proved
equal to the RTL) and top 23 (the kind 6 decode, as before). ``make
ci-final`` passed the bench of both final configurations (15 and 16 runs)
and all ten final cases, with ``final_workload`` at 528.8 lookups per us.
``make bridge-bench`` passed all seven runs.

Not run
-------

The base slice's sign-off and views, both tops' sign-off, the own checks,
the hand-off views and the revision comparison did not run.
