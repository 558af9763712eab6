clean-signoff-11: make signoff from a clean clone with the mended RTL
====================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from 14:11 on 2026-12-26 in a
fresh clone at ``b130ab1``, with an empty build folder, on a new host of
15 cores and 47 GB (the host of clean-signoff-10 had been replaced and its
build folder was lost). ``b130ab1`` is ``ae1fc44``'s flow, with the top's
one-track global route, plus a Makefile change that lets the two tops'
detailed routes share the router lock. This is a clean run: no step was
run by hand and no file changed in the clone while it ran. The host is
about twice as fast as clean-signoff-10's.

Slices
------

Both slices were placed by 14:23 and their detailed routes (two at once,
8 threads each, 29 and 27 minutes) ended with no violation at 15:00; their
ECOs ended at 15:07. Both passed sign-off (``scripts/signoff_summary.py``
on the two sign-off folders), with the figures of clean-signoff-10 except
the final slice's mutant score:

========================== ============================= =============================
figure                     base                          final
========================== ============================= =============================
verdict                    SIGNOFF PASS, 29 passed       SIGNOFF PASS, 30 passed
setup, hold (worst)        +14.9 ps, +9.1 ps             +18.8 ps, +9.9 ps
static IR drop             0.80%                         0.63%
sign-off utilization       56.5%                         57.6%
mutants (all, control)     93.3%, 100%                   90.0%, 100%
bench lookups per us       534.3                         534.3
========================== ============================= =============================

The final slice's mutant check drew a sample that holds a survivor not
seen before, 24: ``t2_lookup | t2_walk`` stuck at 1 in
``at_t2[j] & (t2_lookup | t2_walk)`` (``inflight_table.v`` of the final
revision), so an entry's decision fields (hit, way, status, victim tag,
retired way, refetch) are also written at a replayed or scrub decision.
Such an entry has no response or record due (both are written from
``t2_lookup`` and ``t2_walk`` in the same cycle), and a replayed entry is
decided again before either is due, so the fault looks unobservable at
the pins; that is reasoning, not a proof, and the survivor stays listed.
Survivors 1 and 7 are the ones listed before.

Tops
----

The slices' views were written by 15:11, and both tops were placed by
15:24 and their trees built by 15:27. Global routing with the trunk's nets
on the one-track rule (FLW-0982, FLW-0983) took 263 s (base) and 281 s
(final) for the whole step, with no overflow and 907,882 and 910,036 um of
wire, as in the trials of clean-signoff-10. The two detailed routes ran
side by side (8 threads each): the base top's ended with no violation
(8,364, 952, 622, 13, 0) in 34.4 minutes at a peak of 11.2 GB, the final
top's with one violation after 36.7 minutes at a peak of 11.0 GB.

ECO rounds (``make``'s own sequence):

- Base top: round 1 (518 cells, two kept tag pins with a buffer of their
  own, ``u_slice0/tag_rd_ready`` at -20.1 ps and ``u_slice1/tag_rd_ready``
  at -18.9 ps) stopped on DRT-1231 at a scan flop's SE pin, and the ECO
  started over with that pin's net routed anew, as the flow provides; the
  route then ended clean. Round 2 (10 cells) ended clean; the report
  still read -10.1 ps of hold at ``tag_rd_ready[0]`` to ``u_slice0``,
  round 3 changed nothing (RSZ-0064; the kept pin already has its buffer),
  and the rounds ended. The last swap round swapped 24 cells.
- Final top: round 1 left the M6 short at the west edge of ``u_slice4``
  (one violation, ``_02234_``), whose guides the clean-up round widened
  outside the slice; round 2 routed clean; round 3 added 7 hold buffers.

Base top sign-off
~~~~~~~~~~~~~~~~~

SIGNOFF FAIL: every check passed but slack, where setup at SS missed on
two endpoints, by 17.1 ps at ``ha0_rsp_ready`` to
``u_ha0_egress.held_reg[15]`` and by 14.7 ps at ``ha1_req_addr[0]`` to
``u_ha1_ingress.u_boundary.out_data_reg[58]`` (0.032 ns in all), both from
inputs. Hold at FF was +5.5 ps,
at the same kept tag pin where the flow's report read -10.1 ps.

Cause. The SDC sets each port budget from the register whose clock
arrives at the mean (``at_mean_arrival``), chosen when the SDC is read.
Sign-off reads the parasitics, then the SDC, then the parasitics again.
The ECO scripts (``flow/lib/eco_repair.tcl``, ``flow/lib/eco_vt.tcl``) read
the SDC first, so they chose the reference without wire delays. On this
database (``6_final.odb`` with the flow's SPEF, the slow corner), the
flow's order took ``u_event_sync.evt_kind_reg[11]``, whose clock arrives
at 549.9 ps, and read +10.6 ps of setup on the path above; sign-off took
a register at 577.6 ps, 27.8 ps later, and read -17.1 ps with the same
data and capture delays to the picosecond. Reading the parasitics first
gave the flow -16.8 ps there. So the last swap round saw no miss and left
six RVT cells on the path, and the hold rounds counted the input budgets
from the early reference too (two hold buffers, 50 ps, sit on
``ha0_rsp_ready`` ahead of the path).

``fd349d0`` reads the parasitics before the SDC and again after it in
both ECO scripts, as sign-off does. It changes the slices' ECOs too,
since the slice's SDC takes its budgets the same way.

Final top sign-off
~~~~~~~~~~~~~~~~~~

The final top's ECO ran four rounds (the fourth changed nothing) and the
last swap round. SIGNOFF PASS, 30 passed: setup +7.3 ps at SS, hold
+14.7 ps at FF, IR 1.54%, 302.8 mW at TT, clock slew 43.8 ps at TT, port
skew 35.9 ps, DRC, LVS and router clean, mutants 96.7% (control 100%,
survivor 24 the event decode listed before). Its figures were written to
runs/signoff.csv by ``--record``. The verdict came at about 20:02.

The base top's figures were written to runs/signoff.csv by ``--record``
too, although its run failed; the project's file keeps the base top's
row of clean-signoff-9, which passed.

Own checks, comparison and views
--------------------------------

=========================== ================================ ================================
check                       base                             final
=========================== ================================ ================================
floorplan (6_final)         passes (both levels)             passes (both levels)
SLVT share                  slice 11.6%, top 6.2%            slice 11.5%, top 5.4%
scan shift                  4 of 4, 36 of 36 chains          4 of 4, 36 of 36 chains
reset four-state check      passes                           passes
final revision's cases      -                                pass; final_workload 528.8 per us
flat timing, SS             FAIL: insertion 650.3 ps, skew   FAIL: insertion 636.3 ps, skew
                            111.2 ps, setup -28.7 ps         82.4 ps, setup -10.6 ps
flat timing, FF             FAIL: hold -3.9 ps               passes: hold +3.4 ps
trunk check                 FAIL: spread 9.3%                FAIL: spread 8.7%
=========================== ================================ ================================

``make compare-revisions`` found the two revisions' outlines, core areas,
pins, pin layers and shapes, pin order and slice placement identical at
both levels, and failed on the flat figures it holds (base insertion and
skew, final insertion). The hand-off views of both revisions were written
to build/views; the base's come from a top that failed sign-off. The
summary ran. ``make signoff`` ended at 20:03 with an error, as its failed
steps require.

Trial of fd349d0
----------------

A copy of the build folder (slices, tops and the slices' sign-off
reports) in a clone at ``fd349d0``, whose source files were dated before
the build so that the make took every earlier result as current, and the
base top's ``6_eco.done`` removed: ``make route-sabugal_tag REVISION=base
NUM_CORES=4`` started the ECO sequence again from the routed database.
Its first swap round, with the port budgets counted as sign-off counts
them, began at -87.0 ps (the same as before) and swapped 431 cells
against 350, and ended at +8.5 ps; the first repair round inserted 242
hold buffers and stopped on DRT-1231 at the same scan flop's SE pin, and
the ECO started over and routed; round 2 (13 cells) and round 3 (4
cells) routed clean, and round 4 ran as the flow's report still asked for
one. After round 3 the ECO read setup +1.6 ps and hold +5.6 ps; the last
swap round (16 cells and one launch register) left setup +14.8 ps and hold
+1.4 ps in the flow's timing. The ECO sequence ended at 21:14, 4 threads,
about 2 h 50 min beside the other runs.

``signoff run signoff/sabugal_tag.toml --only slack,clocks,electrical``
on the trial's base top (``trial_base``, SIGNOFF PARTIAL, 3 passed):
slack 36 of 36 items passed, setup +14.8 ps at SS and hold +5.5 ps at FF;
clocks 16 of 16 and electrical 13 of 13 passed. The other checks did not
run, so this is not a sign-off of that database. The same trial on the
final top (begun at 20:10) had not ended its first repair round's route
when the host's time ran out, and the base top's flow report still reads
-10.1 ps of hold at ``tag_rd_ready[0]`` (``eco_round_needed.py`` reads the
flow's ``6_report.json``, whose SDC keeps the reference register chosen
when it was written), so the rounds run on to the fourth.
