top-eco-rounds: further ECO rounds on both tops
===============================================

After top-signoff-6 (base) and final-top-1, the routed databases of both
tops took two more rounds of the routed-database ECO
(``flow/lib/eco_repair.tcl``), each followed by the final report and GDS.

Round 2 (commit fc3f08a)
------------------------

The ECO gave registers more than 55 um from their clock leaf's driver a
buffer of their own (five leaves in each top, among them the two gated
``u_cfg_bridge`` registers of the clock slew miss) and swapped one more
repeater to its SLVT twin. The sign-off runs of the base top after it
passed clocks (16 of 16), electrical (13 of 13) and slack (36 of 36), and
failed LVS and parasitics on two open nets in each top::

    fail opens: 2 of 29364 nets open: clkleaf_net_0 (u_bm_arbiter.u_output.out_data_reg[46]$_DFFE_PP_/CLK
        on M1 at 316.278 257.260 um does not reach clkleaf_buffer_0/Y), clkleaf_net_2 (...)

The leaf buffers had been added before the ECO's incremental global routing
session began, so the router never saw their nets. The final top also
missed setup by 3.9 ps at ``u_slice3/fill_ready`` and hold by 6.1 ps at FF
on ``bm_req_ready`` to ``u_bm_arbiter.fill_ready_reg[5]``, where the ECO's
5 ps hold margin was not enough. These runs were stopped once the cause was
known, and their figures are not kept.

Both own flat timing runs after this round:

================================== ============ ============
figure (SS unless noted)           base         final
================================== ============ ============
insertion, latest register         623.7 ps     629.8 ps
skew (late)                        134.6 ps     111.1 ps
trunk to the slice pins            353.5 to     347.5 to
                                   364.4 ps     370.9 ps
setup over both levels             -22.4 ps     -44.1 ps
hold over both levels, FF          +3.7 ps      -14.7 ps
================================== ============ ============

The clock-leaf buffers add about 22 ps to the registers they serve, which
raised the flat insertion of the base top from 601.5 to 623.7 ps.

Round 3 (commits 00acf9b and 9090870)
--------------------------------------

Every edit of the ECO now happens inside one incremental global routing
session, nets left without a route are routed again, and the top's ECO
repairs hold with a 15 ps margin.

================================== ============ ============
round 3                            base         final
================================== ============ ============
hold buffers (15 ps margin)        120          132
nets routed again, violations left 259, 0       259, 0
final report setup (SS)            +18.8 ps     -3.9 ps
final report slew, cap, hold       none         none
================================== ============ ============

In the final top two paths from ``u_bm_arbiter.fill_ready_reg`` stayed
3.9 ps short, and the threshold-voltage ECO had found no cell to swap on
them: it looked cells up by their timing names, and the database escapes
the brackets of register names. With the lookup mended, it gave both launch
registers their SLVT twins (setup +11.3 ps, hold +12.5 ps in the flow's
view). The sign-off runs after round 3 are top-signoff-7 (base) and
final-top-signoff-1 (final).

Open clock-leaf nets
--------------------

The sign-off runs after round 3 still find the two clock-leaf nets of each
top open (``clkleaf_net_0`` and ``clkleaf_net_2`` in the base,
``clkleaf_net_3`` and ``clkleaf_net_4`` in the final): the nets have no
wire and no route guides, although round 3 marked them for the global
router inside its session. A trial round on a copy of the base top's
database (variant ``base2``, four threads), with the nets also marked as
signal nets, ended with the router clean and the same two nets without a
wire. The cause is not found; the change was not kept.

Sign-off after round 3
----------------------

``top-signoff-7`` (base, ``signoff run signoff/sabugal_tag.toml -j 6
--record``): SIGNOFF FAIL, 26 checks pass, DRC, IR (1.53%), clocks,
electrical and slack (setup +10.5 ps, hold +10.6 ps) among them; router,
LVS and parasitics fail on the two open clock-leaf nets only.
``final-top-signoff-1`` (final) had passed every finished check but those
three (IR 1.54%, setup +21.6 ps, hold +0.3 ps, frozen pins and outline)
when this record was written; its DRC and mutants were still running.

Round 4 (commit ce5720b)
------------------------

A scratch session on the base top's database (variant ``base2``, four
threads) found the cause of the open nets. The global router marks a net
for routing only if it held the net when its incremental session began, or
if the net was created inside the session. The clock-leaf nets of round 2
were made before that round's session, and a database read afresh gives the
router no net without guides, so connecting a pin again in round 3 marked
nothing. Toggling a pin or moving the buffer by a site left both base nets
with no guides. Destroying a net and creating it again under the same name
and type, with the same pins, inside the session gave them 11 and 17 guides.

The ECO now does that for every net that had pins but no wire before the
round, and round 4 ran it on both tops (seven threads each, side by side):

================================== ============= =============
round 4                            base          final
================================== ============= =============
nets created again                 clkleaf_net_0 clkleaf_net_3
                                   clkleaf_net_2 clkleaf_net_4
cells added (hold), nets routed    3, 8          3, 8
router violations after iteration  7, then 0     32, then 0
threshold-voltage swaps after      4 cells       none
================================== ============= =============

``make route`` now runs the sequence that the tops went through: the swap
ECO, four repair rounds each followed by the final report, and a last swap
round.

Own checks after round 4
------------------------

The floorplan check at the final database, scan shift (36 of 36 chains),
SLVT share (8.2% base, 8.4% final) and the revision comparison's outline,
pin and placement items pass. The trunk check and flat timing still fail:

================================== ============ ============
figure (SS unless noted)           base         final
================================== ============ ============
insertion, latest register         628.7 ps     629.9 ps
skew (late, early)                 139.6, 119.3 111.2, 100.6
trunk to the slice pins            353.5 to     347.3 to
                                   364.4 ps     370.8 ps
setup over both levels             -22.5 ps     -22.5 ps
hold over both levels, FF          +6.3 ps      -7.3 ps
trunk matching (check-trunk)       9.1%         10.9%
================================== ============ ============

The clock-leaf nets now carry their wires, which adds about 5 ps to the
base's latest register (``u_cfg_bridge.access_reg[35]``, behind
``clkleaf_buffer_2``).

Why flat timing is worse than the top's own
-------------------------------------------

We compared the worst flat setup paths with the same paths timed against
the slice's timing views, at SS with the flow's parasitics. On the fill
paths into ``u_slice3`` the views are 40.2 ps (final) and 52.1 ps (base)
more generous:

================================================ ============ ============
part of the difference                           final        base
================================================ ============ ============
top side, launch clock and data                  -1.5 ps      -1.6 ps
inside the slice, pin to D: 5% late derate       +29.2 ps     +22.2 ps
inside the slice, pin to D: input slew           +8 ps        +27 ps
capture clock inside the slice                   +3.7 ps      +4.2 ps
================================================ ============ ============

``write_timing_model`` sets the derates aside while it builds the model,
and the slice's constraints for the views leave out the input drivers, so
the setup and hold arcs at the slice's inputs are nominal and computed for
ideal input slew. The top's cell derate reaches the views' clock-to-output
arcs but not their setup and hold arcs. The base's input slew term is
larger because ``fill_set`` is driven by an ``INVx1`` at 193 ps of slew.

The final's hold miss has another cause. The top's port budgets are
referred to the mean clock arrival at the registers, which the sign-off
constraint procedure computes over the top's 2,786 clock sinks in the top's
own timing but over 61,634 sinks, the slices' included, in flat timing.
The flat reference is 8.5 ps earlier at FF, which accounts for the 7.3 ps
miss at ``u_ha0_ingress.u_boundary.out_data_reg[51]``, and 16 ps later at
SS, which makes flat setup from input ports that much more generous.

Not done yet: views that carry the derate and the real input slew at their
input arcs, and larger launch registers on ``fill_ready`` (``SDFHx4``
SLVT in place of ``SDFHx1``), which in a trial in the view-based timing
improved the fill paths of the four worst slices by 28 to 81 ps. Neither
was run through a layout.

Sign-off after round 4
----------------------

Both tops were signed off side by side at commit 1fa88b3 (``signoff run
signoff/NAME.toml -j 7 --record``). A first attempt with -j 6 ran beside
the own checks and two slice runs and was stopped by the machine running
out of memory within ten minutes; two top runs alone peaked at 38 GB.

========================== ==================== ====================
figure                     top-signoff-8 (base) final-top-signoff-2
========================== ==================== ====================
verdict                    SIGNOFF PASS         SIGNOFF PASS
setup, SS                  +25.6 ps             +21.5 ps
hold, FF                   +8.3 ps              +0.9 ps
clock slew at TT           54.8 ps              59.6 ps
port skew                  24.2 ps              22.8 ps
static IR drop             1.53%                1.54%
power at TT, slices in     301.6 mW             303.1 mW
DRC, router, LVS           clean                clean
mutants (all, control)     90%, 95%             90%, 95%
========================== ==================== ====================

Sign-off's slack check notes that it times the slices by their views as
given, not flat; flat timing is the project's own check above.

Release runs
------------

Each configuration was run again with ``--release`` into a folder of its
own (``build/signoff/NAME_release``), on the same databases, at 1fa88b3
with only records changed in the work tree. The base slice and both tops
end in SIGNOFF PASS, their figures equal to the recorded ones.
The final slice's ``--release`` run, at 541597c, ends in SIGNOFF PASS too.
