The same build folder was taken on at ``6477aea`` (the flow as at
``28ae0a9``) with ``make signoff`` at 03:02 on 2026-12-24. The base top
went from its routed database into the ECO, and the final top's detailed
route started again from its global route. Ten minutes in, the kernel
killed the final top's router for memory, while both slices' sign-off
runs and the base top's ECO shared the host (47 GB, no swap). It was
started again at 03:41 (``make route-sabugal_tag REVISION=final``), once
the base slice's sign-off had ended. Its sign-off, own checks and views
were then run one by one with the commands that ``make signoff`` uses.

clean-signoff-5: make signoff from a fresh clone, with the top's tree buffers spread
====================================================================================

``make signoff`` ran from a fresh clone into an empty build folder, on a
new host, at ``5de493d``. That commit spreads the top's large clock tree
buffers after the tree is built, against the final top's IR peak of
clean-signoff-4. A first start at ``ea6d31f`` was stopped after 35
minutes, in the slices' placement, to take that commit in.

.. code-block:: text

   git clone /work/main clean && cd clean     # at 5de493d, build folder empty
   make signoff > clean-signoff.log 2>&1       # 20:33 to 00:25 UTC

What the run reached
--------------------

================== ================================ ================================
step               base                             final
================== ================================ ================================
slice route        22:15 (detailed route 58 min)    22:17
slice ECO, views   23:04, views 23:09               23:08, views 23:13
slice sign-off     SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
                   (setup +11.9 ps, hold +10.4 ps,  (setup +3.8 ps, hold +6.3 ps,
                   IR 0.86%, 36.56 mW), 23:39       IR 0.56%, 36.75 mW), 00:24
top placement      23:36                            23:39
top tree (CTS)     stopped 23:42, signal 11         stopped 23:45, signal 11
================================== ================================ ================================

The slices repeat clean-signoff-4 to the figure. Both tops stopped in the
tree step, so no top was routed or judged, and the run ended at 00:25 with
``build`` written to both revisions' status files.

The new host is about twice as slow as the last one: the slices were
routed, repaired and written out 2 h 40 min after the start (70 min in
clean-signoff-4), and the final slice's sign-off took 74 minutes of DRC
(4,151 s) and 73 of gate-level runs. At that rate the whole of
``make signoff`` would take about ten hours.

The crash
---------

.. code-block:: text

   [INFO FLW-0980] 263 tree buffers of x16 and up padded by 50 sites; nearest two on one row 1.62 um apart before, 7.02 um after.
   ...
   Signal 11 received
    2# odb::dbInst::getMaster() const
    4# dpl::PlacementDRC::checkPadding(...)
   10# dpl::Opendp::placeGroups2()

The spread itself worked on both tops (265 and 263 buffers, none closer
than 7.0 um on a row). The crash came two legalizations later, in
``fabric_pull_in``, the only legalization of the step that has a group,
while the instance padding was still set. The stack ends in the placer's
padding check reading a cell's master during the group's legalization; the
placer's source was not read. The crash came again on a copy of the final
top's placed database with the same commit.

The padding now ends right after the spread's own legalization
(``28ae0a9``). On the copy, the tree step then ran through in 228 s, and
the nearest two spread buffers on one row were still 7.02 um apart in the
step's database. Moving the spread after ``fabric_pull_in`` also ran
through, with the same drop below, but it legalizes again after the hold
repair, so it was not taken.

Drop at the tree
----------------

``make ir-estimate-cts`` (``071438c``) runs the floorplan estimate of the
top's grid on the tree step's database, with each slice at its own run's
power and the top's cells at the slow corner with the tool's default
activity. It is the flow's analyzer and not sign-off's, and the activity
is not the workload's, so it only compares. On the final top:

================================== ================= ==================
final top, tree step               VDD drop          at ``clkbuf_3_7_0``
================================== ================= ==================
without the spread (padding 0)     2.30%, 16.1 mV    16.1 mV, the peak
with the spread (``28ae0a9``)      1.63%, 11.4 mV    2.8 mV
================================== ================= ==================

Without the spread the peak sits on ``clkbuf_3_7_0_clktrunk_north_tap3_clk``
at (561.5, 245.4) um, the instance and place where sign-off found 2.07% in
clean-signoff-4. With it, the peak moves to placement's repeaters in the
north band at x = 240 um.

The base top reads 2.57% at the tree both with and without the spread,
on placement's repeaters at x = 245 um (``place8252``), which the spread
does not touch. Sign-off read 1.53% on the same placement in
clean-signoff-4, so the estimate's default activity overstates data
repeaters. Clock buffers switch every cycle in both, so their figures
compare (2.30% here against 2.07% in sign-off). What sign-off will read
on the final top's repeaters after the spread is not known until it runs.

A slower host and the tops
--------------------------

After the fix, both tops were taken on from their placed databases in the
same build folder at ``28ae0a9`` (``make route-sabugal_tag`` for each
revision, 00:42). That is a continuation, not a clean run, and it cannot
reach sign-off before this work stops. The base's global route ended at
01:24 after 37 minutes with no overflow; the router dropped the trunk's
rule on four nets (``GRT-0273``), as in earlier runs. Its detailed route
ended at 02:35 after 70 minutes with 0 violations. The final's global
route ended at 01:43, and its detailed route was still running at 02:40.
Neither top's ECO or sign-off could run before this work stopped.

Both tops after the fixes
-------------------------

The same build folder was taken on at ``6477aea`` (the flow as at
``28ae0a9``) with ``make signoff`` at 03:02 on 2026-12-24. The base top
went from its routed database into the ECO; the final top's detailed
route had been stopped and started again. The final top's route was
killed by the kernel for memory at 03:12, while both slices' sign-off
runs and the base top's ECO shared the host, so it was started again on
its own at 03:41 (``make route-sabugal_tag REVISION=final``), and its
sign-off, own checks and views were then run one by one with the
commands that ``make signoff`` uses.

================== ================================ ================================
step               base                             final
================== ================================ ================================
detailed route     0 violations (02:35)             0 violations, 93 min, peak
                                                    31.5 GB (05:14)
ECO rounds         2: leaf splits for 17 registers  1: leaf splits for 17
                   over 50 ps of clock slew, 198    registers, 163 cells added,
                   cells added; round 2 for hold    372 nets routed again
                   -12.6 ps, 21 cells
after the ECO      setup +13.9 ps, hold +10.3 ps,   setup +8.3 ps, hold +0.7 ps,
(flow's report)    no slew, capacitance or fanout   no slew, capacitance or fanout
                   miss                             miss
top sign-off       SIGNOFF PASS, 30 passed (07:47)  SIGNOFF PASS, 31 passed (09:38)
================== ================================ ================================

The base top's sign-off figures, from its ``report.json``:

============================ =============== ===============
figure                       clean-signoff-4 this run
============================ =============== ===============
clock slew (TT)              65.5 ps (fail)  45.5 ps
setup, SS                    +15.0 ps        +14.8 ps
hold, FF                     +3.3 ps         +14.3 ps
IR drop (VDD)                1.53%           1.53%, 10.7 mV
power (workload)             301.6 mW        301.6 mW
DRC, router violations       0, 0            0, 0
============================ =============== ===============

The clock-slew miss of clean-signoff-4 is gone: the ECO's first round
found 17 registers over 50 ps of clock slew and split their leaves
(``3f011d0``), and sign-off's clocks check passed with the worst at
45.5 ps.

Its own checks: floorplan, SLVT share (8.5% of 23,751 cells), scan shift
(4 of 4 slice chains, 36 of 36 top chains) and the four-state reset check
passed. Flat timing failed as before, with the best insertion yet:

============================ ======= =============== ===============
flat, SS                     limit   clean-signoff-4 this run
============================ ======= =============== ===============
insertion, late max          600 ps  618.9 ps        610.3 ps
skew, late                   100 ps  80.2 ps         73.1 ps
setup                        0 ps    -19.6 ps        -15.6 ps
                                                     (``scan_out[28]``)
hold, FF                     0 ps    +0.2 ps         +8.7 ps
trunk to the slice pins      280 ps  354.5 to        351.0 to 366.4 ps
                                     373.9 ps
============================ ======= =============== ===============

The final top's sign-off (``signoff run signoff/sabugal_tag_final.toml``,
the command that ``make signoff`` gives) ran from 07:22 to 09:38 and ended
SIGNOFF PASS with 31 passed:

============================ =============== ===============
final top                    clean-signoff-4 this run
============================ =============== ===============
IR drop (VDD)                2.07% (fail)    1.54%, 10.8 mV
setup, SS                    -               +12.2 ps
hold, FF                     -               +1.4 ps
clock slew (TT)              -               44.5 ps
port skew                    -               43.9 ps
power (workload)             -               303.1 mW
DRC, router violations       0, 0            0, 0
============================ =============== ===============

The spread of the large tree buffers (``28ae0a9``) cleared the IR miss.

After it, the final's hand-off views were written (``make handoff-views
REVISION=final``, each corner in its own run), and ``make
compare-revisions`` passed on outline, pins, pin order and slice placement
and failed on the flat insertion of both revisions and the final's flat
skew, as in clean-signoff-4. ``make signoff-summary`` then read SIGNOFF
PASS for all four configurations (setup +11.9, +14.8, +3.8 and +12.2 ps;
IR 0.86%, 1.53%, 0.56% and 1.54%).

The final top's own checks: floorplan, SLVT share (8.5% of 23,967
cells), scan shift (4 of 4 and 36 of 36 chains) and the four-state reset
check passed. Flat timing at SS failed with insertion 625.6 ps (621.1 ps
in clean-signoff-4), skew 125.8 ps (121.3 ps) and setup -33.2 ps at
``u_slice7/u_table.requeued[20]``; flat hold was +1.4 ps at FF. The trunk
check failed with seven nets off their layers and paths from the split
510.8 to 566.9 um (9.9% apart).

The base top's trunk check failed on the same structure as before: four node nets
with 0% on M6 and M7, and paths from the split 512.9 to 564.8 um long
(9.2% apart against 5%, 10.0% in clean-signoff-4).

Memory
------

The host has 47 GB and no swap. The flow's logs give these peaks, each
router at eight threads:

============================== ==========
step                           peak
============================== ==========
slice detailed route           18.0 and 18.3 GB
top detailed route, base       27.3 GB
top detailed route, final      32.3 GB
top ECO round (its router)     12.1 GB
top sign-off (the command)     7.2 GB
============================== ==========

The routers use about 11 GB through their first iterations and climb in
the late ones, when few violations are left. The two tops' detailed
routes together would need 59 GB. In clean-signoff-5 they only overlapped
before the final's late iterations, so both survived, but the kernel
killed the final's router the next morning beside two sign-off runs and
an ECO round. A second clean run started at 04:36 beside this one, at the
lowest priority and marked as the kernel's first choice to kill,
``clean-signoff-6``, lost both slices' routers the same way at 07:16 and
07:30. From ``8b00a5d`` the two revisions take turns at the top's router,
for the detailed route and for each ECO round, while the rest of the
flow still runs side by side. That adds up to one top detailed route to
a whole ``make signoff`` (70 to 90 minutes on this host).

What was not run
----------------

- No top was routed, repaired or judged at ``5de493d``; the top's own
  checks (floorplan, scan shift, flat timing, the trunk check, the revision
  comparison) and the hand-off views did not run.
- The drop figures above are estimates at the tree step, not sign-off's
  ``ir`` check, which needs the routed top and the workload.
- The later makes of this folder left both slices' GDS as their sign-off
  runs read them (SHA-256 ``9b149e11`` base and ``61c79519`` final, as in
  each ``report.json``), which is the check of ``d03575a`` in a full run.
