clean-signoff-2: make signoff from a fresh clone, as a graph
=============================================================

The machine was new again, with every build folder gone, so the clean run
of clean-signoff-1 started over. ``make signoff`` first ran its steps one
after another, and the two revisions' routes had to be started by hand
beside it. It now runs them as a graph (commit ``506b606``): both
revisions side by side, the slice's sign-off while the top is built, and
the own checks beside the top's sign-off. A top ECO round that changes
nothing ends the rounds.

.. code-block:: text

   git clone /work/main clean && cd clean     # at 506b606, build folder empty
   make signoff > clean-signoff.log 2>&1

It started at 19:38 UTC from ``657de62`` and was restarted at 20:00 from
``506b606``, with the slices in placement, so the steps already done were
kept.

What the run reached
--------------------

================== ================================ ============================
step               base                             final
================== ================================ ============================
slice to GDS       46,801 cells, 49.4%              48,572 cells, 50.8%
slice sign-off     SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
                   (setup +11.9 ps, hold +10.4 ps,  (setup +3.8 ps, hold +6.3 ps,
                   IR 0.86%, 36.56 mW, mutants      IR 0.56%, 36.75 mW, mutants
                   93.3%)                           93.3%, frozen 0 changes)
top placement      3 min global placement           same
top global route   19.7 min                         -
top detailed route 64.1 min, ends at 1 violation    -
                   after 46 iterations
top ECO round 1    stopped, DPL-0033                passed legalization
================== ================================ ============================

The base slice repeats clean-signoff-1 (46,801 cells); slice-signoff-3's
database had 46,794, and its setup and hold were 0.2 and 0.1 ps lower.

Base ECO round 1
----------------

.. code-block:: text

   [INFO FLW-0962] Tag port buffers, round 2: 9 swapped.
   [WARNING DPL-0005] Overlap check failed (2).
    tag_repeater_tag_rd_id_44_ (BUFx4_ASAP7_75t_R) overlaps tag_repeater_tag_rd_id_42_ (BUFx6f_ASAP7_75t_SL)
    tag_repeater_tag_wr_set_149_ (BUFx4_ASAP7_75t_R) overlaps tag_repeater_tag_wr_set_147_ (BUFx6f_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

The row 1 repeaters are placed FIRM by port_buffers.tcl. The ECO's second
slew round gives a repeater the next size up (BUFx4 to BUFx6f, 7 to 11
sites) in its place, and expects detailed placement to legalize it. The
legalizer moves no FIRM cell, and only two sites separate the repeaters in
that row, so the larger cell stayed over its neighbour. In earlier runs the
same round found nothing to enlarge where the row was full.

The ECO now releases a resized FIRM cell for the legalization and sets it
FIRM again after it (``dd7823f``).

The ECOs edit ``6_1_fill.odb`` in place, so the base's database already
carried the threshold-voltage swaps when the round stopped, and ``make``
would have run them again on their own result. The routed database and its
first extraction are now kept aside when the ECO sequence starts, and a
sequence that stopped part way starts again from them. For this run the
base's ``6_1_fill.odb`` was made again from ``5_route.odb`` by the flow's
own step, and the base's route was resumed at ``dd7823f`` with
``make route-sabugal_tag REVISION=base``.

Time of an ECO round
--------------------

An ECO round's ``detailed_route`` goes over the whole top, although only a
few hundred nets lost their wires. Its first iteration took 18.9 minutes in
the final's first round (1,842 violations after it), against 14.5 minutes
for the first iteration of the full route, and the iterations after it ran
to the limit of 30 with four violations left. Each clean-up pass, which
routes again only the nets with violations, is a further ``detailed_route``
over the whole top. The final's first round began at 22:57 after the swaps,
and at 00:26 it was in its second clean-up pass, on the same two nets as
the first (``net13529`` and ``net13527``). The base's first round, begun
again at 23:31, was in its first clean-up pass by then.

At that rate the four rounds take longer than the slices, the top's
placement and its routing together, and the clean run of both revisions
does not fit into one working session as the flow stands. The rounds after the first were set from the history of the top's ECO
script (runs/top-eco-rounds.rst), where each round mended something the
one before had left. Since ``763ff34`` a round after the first runs only
while the final report after the round before shows a hold miss, a slew,
capacitance or fanout violation, or the round's router left violations
(``scripts/eco_round_needed.py`` on the report's metrics and the router's
violation list), still four at most. This run was started before that
change and runs all four rounds.

The final top's first round ended at about 00:55. Its final report and
the script's reading of it:

.. code-block:: text

   finish__timing__setup__ws 10.46   finish__timing__hold__ws -3.67
   finish__timing__drv__max_slew 0   max_cap 0   max_fanout 0
   eco_round_needed: another round: hold slack -3.66926, 11 router violations

Its second round added 16 hold buffers (17 endpoints under the 15 ps
margin) and created 18 nets again whose wires the hold buffers had split,
so that the router routes them.

Violations at the east edge of u_slice5
---------------------------------------

The violations that the clean-up passes route again are the same ones that
the full route left, at x = 330 um, the east edge of ``u_slice5`` (this
record first said the west edge; ``u_slice5`` spans x = 181.0 to 330.0 um):

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_slice5 net:net13517
       bbox = (329.9940, 158.1660) - (330.0070, 158.1840) on Layer M2      (base, 5_route)
   violation type: Short
       srcs: obstruction:  net:net13527
       bbox = (329.9730, 204.0320) - (330.0480, 204.0640) on Layer M6      (final, 5_route)

``net13517`` joins a gate in the north band (x = 327.1 um, y = 245.7
um) to a buffer in the column channel 93 um further south, and has a wire
on M2 at the slice's edge, next to the slice's obstruction. Every pass since the full route
has left one to seven violations of this kind on two nets of each top, so
they cost each round its two clean-up passes. In the earlier databases
they were gone only after the fourth round (runs/top-eco-rounds.rst). The cause is not yet found; it is the same
place as the M6 short of top-signoff-4. It was found in clean-signoff-3:
the slice abstract leaves a 54 nm strip unobstructed along each side edge.
