final-top-1: the final top in the base floorplan
================================================

The final revision's top, a fresh build with the same floorplan scripts as
top-route-6, synthesized from the patched tree (its only top change is the
identification register's revision field, 2). It started before the final
slice was routed, on copies of the base slice's abstract and timing views:
the abstract is the same file for both revisions (the final slice's,
written later, equals the base's byte for byte), so floorplan, placement,
clock tree and routing ran on the base slice's timing, and the ECOs on the
final slice's. Flow at commit c140c15 and 15b9e1c, ECOs at 2863f8e and
fc3f08a, eight threads.

Flow
----

========================================= ================================
step                                      result
========================================= ================================
row 1 repeaters, port buffers             as top-route-6
global route                              no overflow after 30 extra
                                          iterations (36 min); trunk rule
                                          dropped on four nets
                                          (GRT-0273); setup +0.7 ps
detailed route                            0 violations, 60 min, 31.8 GB
final report with the final slice's       setup -107.3 ps at
views                                     ``u_slice3/fill_ready``
threshold-voltage ECO                     99 swaps, setup -75.2 ps
hold, slew, capacitance and setup ECO     21 tag port buffers swapped;
                                          45 buffers in 46 nets; setup
                                          sizing of 24 cells; 3 hold
                                          buffers; 147 nets routed again
second round (swaps, then the same ECO    24 swaps; 5 clock leaves split;
with the clock-leaf step)                 20 nets routed again
final report                              setup -3.9 ps (one endpoint),
                                          no slew, capacitance or hold
                                          miss
========================================= ================================

Cause of the setup miss
-----------------------

The final slice needs more time after its ``fill_ready`` pin than the base
slice: its view's setup there is 424.3 ps against 284.9 ps, because the
walk's logic lies behind that pin. The top's side of the path, from the
north-band arbiter's ``fill_ready_reg[3]`` across row 1 to ``u_slice3``,
took 409 ps through three buffers, well over the 200 ps that the
specification gives the top for the north pins; with the base slice it had
still fit. The ECO's setup repair could not rebuffer that net
(RSZ-0075) and left 3.9 ps. Placing the top with the final slice's views
from the start, as ``make`` does, lets placement repair see the path.

Flat timing over both levels at SS shows the same path family: setup
-44.1 ps at ``u_slice3/u_table.fill[14]`` and, at FF, hold -14.7 ps at
``u_bm_arbiter.fill_ready_reg[5]``; insertion 629.8 ps and skew 111.1 ps
(limits 600 and 100).
