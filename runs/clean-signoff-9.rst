clean-signoff-9: make signoff with the two-port rate mend
=========================================================

``make signoff SIGNOFF_RECORD=--record`` ran on the host of
clean-signoff-8 (15 cores, 47 GB) from 09:59 on 2026-12-25, at
``b3f1d23``. It ran in a copy of clean-signoff-8's build folder, with each
committed file dated to the commit that last changed it. The slices' RTL,
constraints and flow are those of clean-signoff-8, so their layouts were
kept and only their sign-off ran again; the tops were built anew from
synthesis. This is a continuation of clean-signoff-8, not a clean run.
``SIGNOFF_RECORD=--record`` makes the tops' sign-off runs renew their rows
of runs/signoff.csv.

Two commits reached the folder while the tops were in global routing:
``1be72f6`` (the ECO changes below, which run only after routing) and
``71a89a3`` (global routing may end with overflow).

Slices
------

Both slices passed, with the figures of clean-signoff-8 (the same
databases), and with the bench of ``4ddd562``, which adds the full-rate
case:

========================== ============================= =============================
figure                     base                          final
========================== ============================= =============================
verdict                    SIGNOFF PASS, 29 passed       SIGNOFF PASS, 30 passed
setup, hold (worst)        +14.9 ps, +9.1 ps             +18.8 ps, +9.9 ps
static IR drop             0.80%                         0.63%
mutants (all, control)     93.3%, 100%                   93.3%, 100%
lines, branches            99.3%, 98.1%                  99.3%, 98.2%
========================== ============================= =============================

Tops
----

Synthesis gave 12,606 cells for each revision, 167 more than in
clean-signoff-8 (``response_order`` and the egress changes). Placement
ended with about the same wire length (legalized HPWL 824,430 um base and
828,967 um final, against 840,573 and 833,289). The tree step's timing
repair ended with no setup miss (worst +0.2 ps base, +0.04 ps final, at
``u_response_order.count_reg``) and inserted 1,457 and 1,509 hold
buffers.

At the base top's placement the response path of ``b3f1d23`` read, before
any repair, -7.2 ps from ``ha0_rsp_ready`` to ``u_response_order.port_reg``
and -20.1 ps from the egress output register to ``ha1_rsp_valid``, where
``4562111`` had read -286.6 ps. The tree step's repair, with the clock
built, ended with no setup miss on any path.

Global routing failed in both revisions, after dropping the trunk's
non-default rule on five (final) and six (base) nets (GRT-0273):

.. code-block:: text

   final: Total  8382737  1802164  21.50%   2 /  4 /  91
   [INFO GRT-0018] Total wirelength: 1096982 um
   base:  Total  8382771  1611217  19.22%  10 /  3 / 232
   [INFO GRT-0018] Total wirelength: 982322 um
   [ERROR GRT-0116] Global routing finished with congestion.

clean-signoff-8's routes of the same floorplan ended with no overflow and
945,000 to 953,000 um of wire after five such drops. The base's overflow
lies where the channel between slice columns 0 and 1 crosses the row
channel (x 140 to 200 um, y 100 to 180 um), the final's along the west
band and at the same crossing. The global routes took 1 h 38 min (final)
and 2 h 05 min (base). Nothing further of the cause was found; the
placements are no longer in wire length.

``71a89a3`` lets the top's global route end with overflow, for the
detailed router and the ECO's clean-up rounds to clear, and both
revisions were started again from global routing with
``make signoff-revision REVISION=... SIGNOFF_RECORD=--record`` (final at
12:20, base at 12:37). The final's route with the overflow allowed went on
to the repairs after global routing, which worked slowly through the
congested routes (730 buffers after 15,000 of 30,031 nets); both runs were
stopped at about 14:30 for the fix below.

The cause
---------

A study of the base top's databases against clean-signoff-8's found most
of the extra demand in the row channel to come from the fabric domain:

- global placement moved only the hclk registers and clock gates into the
  fabric region on the west band (123 of 194 moved), and left the logic
  between them where it was;
- 411 cells load only hclk registers, and 317 of them stood outside the
  west band, around the row channel under slice column 0
  (``u_event_sync.word_reg`` at (17, 127) um drives gates at x 206 um that
  feed ``u_ras_cause.log_record_reg``, moved to (17, 130) um);
- nets that cross x = 160 um inside the row channel grew from 356 to 445,
  145 of them with a pin in the fabric region (82 in clean-signoff-8), where
  the channel holds about 440 tracks.

In clean-signoff-8 the same registers sat near the north edge and their
traffic went through the north band. The new RTL moved no logic into the
channel itself (``u_response_order`` and the egresses stay in the north
band, whose use is unchanged); the placement flipped.

``8c370d9`` moves every cell whose loads are all in the fabric region, or
are port pins or port buffers inside it, into the region with the
registers, at the centre of its loads. On the base top's global placement
it took 446 cells and cut the nets that cross x = 160 um with a pin in the
row channel from 430 to 350 (321 in clean-signoff-8). Both tops were
started again from global placement at ``8c370d9`` with
``make route-sabugal_tag REVISION=...`` (14:32): 446 and 439 cells joined
the region, and the legalized placements are shorter (HPWL 802,834 um base
and 805,579 um final, against 824,430 and 828,967). Both global routes
then ended with no overflow, after dropping the trunk rule on six nets
each, in about 55 minutes:

.. code-block:: text

   base:  Total  8382769  1499949  17.89%   0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 913895 um
   final: Total  8382738  1503668  17.94%   0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 915003 um

That is 4% less wire than clean-signoff-8's routes (953,037 and
944,587 um). The repair after global routing left no setup or hold miss on
the estimated wires; the worst setup endpoint of the base top is in the
new unit (+0.28 ps at ``u_response_order.port_reg[26]``), and the final's
is ``scan_out[31]`` (+0.05 ps). The final top's detailed route began at
15:42 and ended at 16:14, in 37 minutes with a peak of 22 GB, with one
violation left (9,869, 1,703, 866, 22 and 6 after its first five
iterations, against 12,598, 2,297, 1,812, 592 and 452 in
clean-signoff-8). After the fill and the threshold-voltage swaps (241
cells) its report read setup +10.4 ps and hold -6.0 ps, which the ECO's
hold repair is there to mend. Its ECO round then waited for the router,
which the base top's detailed route had taken at 16:15.

ECO changes
-----------

``1be72f6`` changes two things in the top's ECO, neither of which had run
on a top of this RTL when this record was written:

- clock gates are no longer taken as registers when a far or slow clock
  leaf is split, which had made 96 registers of clean-signoff-8's final top
  26 ps later and given its 52.4 ps of port skew;
- a route that stops on DRT-1231 starts the ECO over in a fresh OpenROAD,
  with the named pin's net routed anew.

For the second, trials on a copy of clean-signoff-8's base top reached the
stop again, each time at the same SI pin in the third iteration. Routing
again from the stopped run's database, in the same process and then in a
fresh one, began with 13,730 and 13,727 violations against the first
run's 2,272, and both trials were stopped. With ``1be72f6`` the ECO
started over in a fresh OpenROAD with that pin's net (``net13257``) among
the 281 nets to route, and its route went past the stop:

.. code-block:: text

   [WARNING FLW-0974] Detailed route stopped on DRT-1231 at gen_request\[6\].u_req_arbiter.u_stage.spare_data_reg\[22\]$_DFFE_PP_/SI; the ECO runs again with the pin's net routed anew.
   [INFO FLW-0960] ECO added 134 cells, resized 7, swapped 34 and moved 0, 281 nets to route again.
   [INFO FLW-0961] Clean-up round 1: 1 nets with violations routed again: tag_rsp_data_1306_slice

The first four iterations left 2,272, 56, 40 and 2 violations (DRT-0199).
The route ended with 2 violations on one net at the slice edge, the net
of clean-signoff-8's M6 short, and the trial was stopped in its first
clean-up round to leave memory for the final top's route. The clean-up
rounds and the fill did not run in this trial; on clean-signoff-8's base
slice the moved code ran its no-route path to the written database.

Not run
-------

When this record was last written (16:30) the final top's ECO round was
waiting for the router and the base top's detailed route was running.
Neither top had an ECO or a sign-off run with this RTL, and the own
checks, hand-off views, revision comparison and renewal of
runs/signoff.csv had not run. The session that ran this ends at 17:21 and
stops its runs; the databases stay in the build folder.
