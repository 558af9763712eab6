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

The run continued
-----------------

All runs on the host stopped at 17:21 (the host's time limit); the build
folder stayed. At 17:25 ``make signoff SIGNOFF_RECORD=--record`` was
started again in a fresh clone at ``339821e`` on the same build folder,
with each committed file dated to the commit that last changed it. The
flow is that of ``8c370d9`` (later commits up to ``339821e`` change only
documents), so make took each level on from its last saved stage: the
slices' sign-off ran again, the base top from its global route (its
detailed route had been stopped) and the final top from its ECO.

- Both slices: SIGNOFF PASS again, 29 and 30 passed, the same figures as
  above. The final slice passed once more (30 passed, at 20:09) in the
  restart below.
- Base top, detailed route: 42 minutes, a peak of 32.0 GB, no violation.

The final top's ECO
~~~~~~~~~~~~~~~~~~~

The final top's first ECO round added 219 cells (hold and slew buffers and
five clock-leaf buffers), resized 6, swapped 31 and routed 441 nets again.
Its route ended with one violation, the one that the detailed route had
also left:

.. code-block:: text

   violation type: Short
           srcs: obstruction: (6 times)  net:_02234_
           bbox = (19.9680, 200.6400) - (20.0110, 200.6720) on Layer M6

The net runs from a register of the configuration bridge in the west band
to a gate just north of ``u_slice4``. Its M7 run north along the slice's
west edge took the first M7 track inside the slice (x = 19.984 um; the
slice starts at 19.968 um), and the M6 enclosure of its via from M6 (27 nm
each side of the via) reaches 43 nm into the slice's M6 obstruction. Two
clean-up rounds left it, and the second, which creates the net again for
new guides, ended in a crash of the router (signal 11, in its third
iteration). The final revision's ``make signoff-revision`` step failed
there at 19:15.

The net's guides show the cause. The global router's gcells are 0.57 um
wide, and one gcell column runs from x = 19.950 to 20.520 um, over the
slice edge. The net's M7 guide and its M6-to-M7 via guides lie in that
column alone, and its only M7 tracks that no power strap takes (19.984 and
20.048 um) lie over the slice, where the via's M6 enclosure meets the
slice's obstruction. No legal route lies inside those guides. The same
kind of short, at the same kind of edge, ended clean-signoff-8's base
top's route (``tag_rsp_data_1306_slice``).

Three changes to the ECO's clean-up rounds (flow/lib/eco_route.tcl):

- ``c2f273a`` blocks V6 over the short inside the slice. Tried alone (the
  final top's ECO started again at 19:20), the router put the via at the
  same place through the block, its clean-up rounds ended with 2 and 3
  violations there, and the router crashed again after creating the net
  again (20:37).
- ``78b3a59`` copies each of the net's M6 and M7 guides that is one gcell
  wide and holds the edge into the gcell column outside the slice, so that
  the via can stand on an M7 track outside it.
- ``270eb74`` keeps such a net out of the second round's creating again,
  with its widened guides.

The final top's ECO was started again at 20:48 at ``270eb74``, with the
steps of ``make signoff-revision`` after the route run by a script outside the
repository (sign-off, hand-off views, own checks), since the slice's
sign-off had passed at 20:09. Its first clean-up round widened the guides
of ``_02234_`` (FLW-0978), and the written database routes the net on M7
at x = 19.664 um, outside the slice, with no shape of any net in the
short's box; the router's report at the end of the second clean-up round
still named the short there, which no written shape holds (this was not
looked into further). The script then stopped: its ECO script had been
edited in the checkout while it ran, for the base top below, and OpenROAD
reads its script as it goes, so the lines after the written database were
read shifted (``invalid command name "}"``). The database had been written
at 22:12. The flow's report of it read setup -2.3 ps and 5 slew
violations, so a second round was run from it by another script (22:27),
with the ECO of ``eeee7dd``; its route ended with no violation. The last
swap round, report, GDS, sign-off, views and own checks follow in that
script.

The base top's ECO
~~~~~~~~~~~~~~~~~~

The base top's first round added 241 cells (223 hold buffers), resized 8,
swapped 32 and routed 489 nets again, to no violation (1,741, 63, 60 and 0
after its first iterations; a peak of 12.1 GB). Its report then read hold
-4.68 ps at the fast corner, from the input ``tag_rd_ready[1]`` into
``u_slice1``, and one slew violation, so three more rounds ran (7 cells in
the second, none in the third and fourth, each routing two nets again);
the hold figure did not move (RSZ-0064). The last swap round took 6 cells,
and the flow's report read setup +8.1 ps, hold -4.68 ps on 2 endpoints
and one slew violation before sign-off.

The router lock
~~~~~~~~~~~~~~~

The make of ``339821e`` takes the router lock for each ECO round as for a
detailed route, so the two revisions' rounds waited for each other,
though a round peaks at 12 to 13 GB. The lock was released by hand while
a round held it, so that the other revision's round could run beside it,
at 19:03, 19:47 and 20:55. ``850c44b`` makes that the Makefile's rule: an
ECO round takes the lock shared, and only a detailed route takes it alone.

The base top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~

After the four rounds the base top's sign-off (``--record``) ended
SIGNOFF FAIL with 27 checks passed (DRC, LVS, routing, clocks, IR among
them) and two failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_slice5/tag_rsp_data[23] 0.326 ns (at most 0.32)
   fail hold/func/FF: -0.000965 ns (at least 0), tag_rd_ready[1] to u_slice1/tag_rd_ready; 2 of 8887 endpoints miss

Both pins are on kept tag nets, which the ECO's repair leaves alone. The
slew is at the end of 131 um of wire from the port buffer of
``tag_rsp_data[1303]``, already a BUFx6f in SLVT, the largest that the ECO
took; the hold miss is on a port buffer (BUFx2, RVT) that drives its slice
pin directly. ``eeee7dd`` adds a third size step (BUFx6f to BUFx12f) and a
buffer beside a slice input on a kept net that misses hold. A fifth round
was run with it by a script outside the repository (the make's rounds had
ended): one port buffer took BUFx12f, ``u_slice0/tag_rd_ready`` and
``u_slice1/tag_rd_ready`` (hold -4.6 and -5.3 ps in the ECO's timing,
setup +120 ps) got a BUFx2 each, and the route ended with no violation.
After the last swap round (7 cells), report and GDS, the flow's report
read setup +8.1 ps and hold +5.8 ps with no slew violation, and sign-off
passed:

.. code-block:: text

   SIGNOFF PASS sabugal_tag: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ==========================
figure                     base top, fifth round
========================== ==========================
setup slack                +3.7 ps (func, SS)
hold slack                 +9.7 ps (func, FF)
static IR drop             1.54% (VSS, at u_slice5)
power, TT                  303.2 mW
clock slew, port skew      45.1 ps, 32.5 ps
clock skew                 97.8 ps
wire length                856,698 um
DRC                        3 of 3 items passed (2,947 s)
========================== ==========================

``--record`` wrote these figures into runs/signoff.csv.

The own checks on that database: the floorplan check first failed on the
two hold buffers (``tag_rd_ready[0]`` and ``[1]``, "0 slice pins" from
their port buffers); ``9779367`` lets a tag input pass one kept hold
buffer within 5 um of its slice pin, and the check then passed (1.74 and
1.46 um; with a 0.1 um reach it fails on both). SLVT share (top 6.1%),
scan shift (36 chains) and the four-state reset check passed. Flat timing
failed (insertion 635.6 ps and skew 101.9 ps at SS against 600 and 100,
setup -35.7 ps at SS at ``u_slice7/u_cfg.access_data[9]``, hold -0.5 ps
at FF at ``u_slice1/u_issue.tag_rd_valid``), and the trunk check failed
(paths from the split 506.9 to 572.0 um, 11.4% apart against 5%), as
listed in signoff/pending. The base top's hand-off views were being
written when this record was last written (23:10).

The first base sign-off and the make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` itself was stopped at 22:08, after the base top's first
sign-off, since its remaining steps (the base views of the failed
database, the revision comparison and the summary) would have run on
databases that were to change; the final revision's part had already
failed at its build step. Neither the revision comparison nor the summary
has run on the mended RTL.

Not run
-------

The machine running this build stopped at about 23:15, with the final
top's last swap round, sign-off, views and own checks running after its
second ECO round, and the base top's hand-off views being written. The
build folder was lost with it, so neither result was read: the final top
has no sign-off verdict from this run, the base top's hand-off views were
not written, and the revision comparison and summary did not run. The
base top's SIGNOFF PASS above stands as a record of that database only;
runs/clean-signoff-10.rst builds every level again from a clean clone.
Weaknesses seen in this run and not settled: the router's report named a
short that the written database does not hold; the router crashed twice
after a net was created again; the floorplan does not keep the global
router from putting a net's climb to M7 in a gcell over a slice edge.
