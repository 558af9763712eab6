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
