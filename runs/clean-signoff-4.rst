clean-signoff-4: make signoff from a fresh clone, with the strips in the top floorplans
========================================================================================

``make signoff`` ran again from a fresh clone into an empty build folder.

.. code-block:: text

   git clone /work/main clean && cd clean     # at 1f7f4fc, build folder empty
   make signoff > clean-signoff.log 2>&1

It started at 12:25 UTC from ``1f7f4fc``, so both tops were built with the
slice edge strips blocked in their floorplans (``120ee10``) and with the
ECO of ``4d3b7de`` and ``122647a``.

What the run reached
--------------------

================== ================================ ============================
step               base                             final
================== ================================ ============================
slice to GDS,      46,801 cells, 49.4%, 13:32       48,572 cells, 50.8%, 13:35
views
slice sign-off     SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
                   (setup +11.9 ps, hold +10.4 ps,  (setup +3.8 ps, hold +6.3 ps,
                   IR 0.86%, 36.56 mW, mutants      IR 0.56%, 36.75 mW, mutants
                   96.7%, control 100%)             96.7%, control 100%)
top global route   13:46 to 14:17, extra            13:47 to 14:16, the same
                   iterations for overflow
top detailed route 14:17 to 15:21, 0 violations     14:16 to 15:16, 0 violations
================== ================================ ============================

The slices repeat clean-signoff-3 to the cell and to 0.1 ps, and the
final slice's mutant score is now that of the base (the bench of
``81bceb7``).

Both full routes of the top ended with no violation. Every earlier top
route had left one or two at ``u_slice5``'s east edge, which the strips
now blocked in the floorplan (``FLW-0968``, 80 strips on each top) remove
(doc/design_review.rst, FP7). The global router still drops the trunk's
non-default rule on four trunk nets in each top (``GRT-0273``), as in the
pending row ``check_trunk``.

The final top's first swap step
-------------------------------

The base's ECO ran as written. The final's first threshold-voltage swap
step stopped at 15:25 on a port buffer, which the flow marks dont_touch so
that repair keeps it at its pin:

.. code-block:: text

   [ERROR ODB-0368] Attempt to change master of dont_touch instance port_buffer_tag_rd_ready_7_
   Error: eco_vt.tcl, 54 ODB-0368

The path through ``port_buffer_tag_rd_ready_7_`` was short of the margin
in the final and not in the base. A swap keeps the cell's place and pins,
so the mark is now lifted for the swap alone and set again (``48d90bc``).
The commit was pulled into the clone at 16:33, before the base's last swap
step read the script. The final revision's steps after its route were
then run by hand in the same build folder, in the order of ``make
signoff``'s ``signoff-revision`` (``make route-sabugal_tag
REVISION=final``, the top's ``signoff run``, the views and the own
checks), without a second sign-off of the final slice, whose PASS of this
run stands. So the final top is not the product of one uninterrupted
``make signoff``.

ECO rounds
----------

================================== ============================ ============================
                                   base                         final
================================== ============================ ============================
first swap step                    15:25 to 15:30               stopped (ODB-0368), again
                                                                16:20 to 16:25 with
                                                                ``48d90bc``: 180 cells,
                                                                setup -30.2 to +18.3 ps
round 1                            15:30 to 16:06: 145 cells    16:25 to 16:53; report: no
                                   added, 27 resized, 341 nets, hold, slew, capacitance,
                                   5 clock leaves split;        fanout or router violation
                                   report: hold -2.3 ps, 2 slew left
                                   violations
                                   (``u_cfg_bridge.hold_reg``)
round 2                            16:06 to 16:39: 19 cells,    -
                                   40 nets, router 0; report:
                                   nothing left
last swap step, report, GDS        16:39 to 16:50               16:53 to 17:05
================================== ============================ ============================

Each round now takes about half an hour, and neither top needed a clean-up
round or a third round.

Base top sign-off
-----------------

``signoff run signoff/sabugal_tag.toml`` on the base top ran from 16:50
to 17:52 and fails one check. Electrical, which failed in clean-signoff-3
on the detoured tag nets, now passes (13 of 13), and so do DRC (3,269 s),
routing, LVS, slack (36 of 36, setup +15.0 ps, hold +3.3 ps), IR (1.53%)
and power (301.6 mW):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 601 s
         fail slew/func/TT: 65.546 ps (at most 60), gen_request[7].u_req_arbiter.u_stage.out_data_reg[6]$_DFFE_PP_/CLK; 8 of 2970 pins over
   SIGNOFF FAIL sabugal_tag (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

All eight pins are on one leaf, ``clknet_3_6__leaf_clktrunk_north_tap3_clk``
in the north band. Read with OpenSTA at TT on sign-off's parasitics, its
BUFx24 driver's output slew is 10.3 ps and the wire adds 21.5 ps of delay
and 55 ps of slew to the farthest register. The leaf reaches 51 um west
and is routed on 53.3 um of M2 and 6.7 um of M3, so the ECO's 55 um reach
did not pick it. The ECO now also counts as far each register whose clock
slew at the slowest loaded corner is over 50 ps (``3f011d0``). On the
flow's own parasitics at SS the same nine registers read 59.6 to 66.6 ps,
and no other register is over 50 ps.

A second round that splits a leaf stopped on the name
``clkleaf_buffer_0``, which the first round had given, and leaf buffers
now take the next free name (``7cca1eb``).

One more round with both was run on a copy of the base's database after
the run (``/var/cache`` scratch, 8 threads, 17:25 to 18:15). It gave the
leaf a buffer for ten registers (``FLW-0963``), added three cells and
routed six nets to 0 violations. Its report then showed hold at -4.0 ps
(the round's own hold repair ran before the new buffer's wire was
extracted), so ``eco_round_needed`` asked for another round, and the copy
lacked the slice GDS for its merge. Read with OpenSTA at TT on that
report's parasitics, no register of the copy has more than 50 ps of clock
slew.

A second round on the copy (18:33 to 19:04, 12 threads) found no register
over 50 ps (``FLW-0970``: 0), added two hold buffers, routed three nets to
0 violations, and its report showed nothing left (hold +13.4 ps). After the
last swap step, report and GDS, sign-off was run on the copy for four
checks only, which is no sign-off:

.. code-block:: text

   signoff run signoff/sabugal_tag.toml -j 12 --only clocks,slack,electrical,routing
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  routing      5 of 5 items passed, 354 s
   PASS  clocks       16 of 16 items passed, 626 s
   SIGNOFF PARTIAL sabugal_tag (not signed off): 4 passed; not run: ...

Its figures: setup +15.0 ps, hold +3.4 ps, clock slew at most 42.5 ps,
clock skew 77.3 ps, port skew 19.7 ps. DRC, LVS, IR, power and the other
checks did not run on the copy, so the base top stays not signed off until
a full run.

Final top sign-off
------------------

The final top's sign-off ran from 17:05 (4,826 s of DRC) and ends
``SIGNOFF FAIL sabugal_tag_final (not signed off): 28 passed; failed: ir,
levels, record``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1842 s
         fail drop/VDD: 2.0739 % (at most 2), 14.5 mV at clkbuf_3_7_0_clktrunk_north_tap3_clk (561.492, 245.43)
   FAIL  levels       0 of 1 items passed, 0 s
         fail tag_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
         fail power_mw: 9.0068, recorded as 303.08 (within 6.06)

- ``levels`` and ``record`` follow from the resumed steps. The second
  ``make route-sabugal_tag REVISION=final`` ran the flow's ``finish`` of
  the final slice again, which merged its GDS anew after the slice's
  sign-off had read it. Without a judged slice, the top's power is its
  own 9.0 mW. The hand-off views of the final stopped on the same
  difference (``views_manifest: ... 6_final.gds: differs from the ...
  6_final.gds that sign-off read``). The flow's merged GDS depends on
  the phony target ``check-klayout``, so each call of its ``finish``
  merges again, and the new file carries a new date. Once a level's ECOs
  have written its GDS, make now brings only the report, netlist and SDC
  up to date (``d03575a``). With it, ``make route-tag_slice REVISION=base``
  in the clone took 14 s and left the slice's GDS with the same SHA-1
  (``54ee18eb``) and date.
- The IR drop of 2.07% is at a BUFx24 of the north-band clock tree under
  ``clktrunk_north_tap3``, next to the leaf above. The tree builder gave
  the final a level more there than the base: four BUFx24
  (``clkbuf_3_4_0`` to ``clkbuf_3_7_0``) and three INVx8 dummy loads
  (``clkload85``, ``86``, ``88``) stand in two rows within 7 um, at
  x = 553.9 to 560.7 um and y = 245.4 um, beside the trunk's tap and
  balance buffers. The base has three BUFx24 there, with 14 um between
  them, and reads 1.53%. Spreading those buffers, or a smaller tree
  buffer where its load allows, is the fix to try; it was not tried in
  this run.

Own checks
----------

================================== ============================ ============================
check                              base                         final
================================== ============================ ============================
floorplan, at the final database   passes                       passes
SLVT share (slice, top)            11.1%, 8.6%                  11.2%, 8.7%
scan shift                         4 of 4, 36 of 36 chains      4 of 4, 36 of 36 chains
four-state reset check             passes                       passes
flat insertion at SS (limit 600)   618.9 ps                     621.1 ps
flat skew at SS (limit 100)        80.2 ps                      121.3 ps
flat setup at SS, hold at FF       -19.6 ps, +0.2 ps            -31.1 ps, +1.5 ps
trunk to the slice pins at SS      354.5 to 373.9 ps            354.9 to 384.5 ps
trunk check                        fails (node nets below M6,   fails (paths 11.8% apart)
                                   paths 10.0% apart)
================================== ============================ ============================

The revision comparison passes on outline, pins, pin order and slice
placement and fails on the flat insertion of both revisions and the
final's flat skew. The flat insertion of the base is the best of any run
(654.5 ps in clean-signoff-3, 628.7 ps in top-eco-rounds).

``make signoff`` ended at 17:53 with:

.. code-block:: text

   run                          verdict     setup ns     hold ns      util %        IR %    power mW
   tag_slice                    PASS          0.0119     0.01039       56.51      0.8599       36.56
   sabugal_tag                  FAIL         0.01499    0.003251        78.3       1.534       301.6
   tag_slice_final              PASS        0.003798    0.006306       57.72      0.5591       36.75
   build/signoff/sabugal_tag_final no report.json

(the final's top sign-off was then still running from the resumed steps).

What was not run
----------------

- No full top sign-off with ``3f011d0`` and ``7cca1eb``; the two trial
  rounds on a copy of the base and the four-check run above are the only
  runs of them.
- The base's hand-off views ran after its sign-off; the final's stopped as
  above.
- ``signoff run --release`` was not run, since no top passed.
