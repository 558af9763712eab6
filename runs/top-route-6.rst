top-route-6: the base top with row 1 repeaters and the mended ECO
==================================================================

The base top rebuilt from the floorplan with the fixes to the misses of
top-route-5 and top-signoff-5: a repeater in the row channel under each of
the 1,220 row 1 tag outputs, port buffers of the other ports moved to their
pins before the first repair and kept by ``SKIP_BUFFER_REMOVAL``, a 20%
slew and capacitance margin in repair before routing, the trunk rule's
spacing at 0.128 um, the ``hclk`` registers pulled back into the fabric
region after the tree, and a routed-database ECO that sets the flow's
dont_use cells, repairs with a 10% margin, mends the tag port buffers
with slew misses and routes nets left with violations again. Flow at
commit 15b9e1c, routed-database ECO at ca06b14 and its end at 23c85bf
(the base's ECO ran with that script before its end was changed), eight
threads, on the views of slice-route-4.

Flow
----

========================================= ================================
step                                      result
========================================= ================================
row 1 repeaters (floorplan)               1,220 BUFx4 in the 36 channel
                                          rows, at most 0.05 um across
                                          from their slice pins
port buffers of other ports               360 moved to their pins; 8
                                          unread AHB inputs have none
clock tree                                slice clock pins 366 to 370 ps;
                                          four ``hclk`` cells pulled back
                                          into the fabric region
global route                              no overflow after 30 extra
                                          iterations (38 min); the router
                                          dropped the trunk rule on
                                          ``clktrunk_feed``,
                                          ``clktrunk_feed_hop1``,
                                          ``clktrunk_root`` and
                                          ``clktrunk_row`` to reduce
                                          congestion (GRT-0273); setup
                                          -1.9 ps, 2 slew misses
detailed route                            stopped by the kernel for memory
                                          (26.9 GB) in its sixth stubborn
                                          tiles pass while the final top
                                          and slice also routed; run again
                                          alone: 0 violations, 37 min,
                                          28.0 GB
final report, before the ECOs             setup -32.5 ps (7 endpoints),
                                          63 slew pins, worst 364 ps at
                                          ``u_slice4/req_tag[21]``
threshold-voltage ECO                     79 swaps, setup +17.1 ps
hold, slew and capacitance ECO            31 tag port buffers and
                                          repeaters to their SLVT twins and
                                          4 to BUFx6f; 56 buffers in 54
                                          nets, 4 resized cells, 3 hold
                                          buffers; 183 nets routed again,
                                          0 violations after the fifth pass
final report, after both ECOs             setup +16.6 ps, 1 slew pin
                                          (``port_buffer_tag_wr_data_1805_/A``
                                          324 ps), 1 hold endpoint
========================================= ================================

The first ECO run used the script before its tag port buffer step was
added, and was stopped and run again with it. A run of the ECO on the
final slice showed that an estimate from the incremental global routes at
the ECO's end stops at a net that the ECO added, so that estimate was
taken out (23c85bf); the final report extracts anyway.

Own checks on this database
---------------------------

========================== ============ ============ =====================
check                      top-route-5  top-route-6  state
========================== ============ ============ =====================
floorplan, final database  FAIL (6      PASS (198    met
                           ``hclk``     in the
                           cells out)   region)
scan shift                 36 of 36     36 of 36     met
SLVT share                 8.5%         8.3%         met
trunk to the slice pins    378.0 to     353.5 to     budget 280 ps
(flat, SS)                 404.3 ps     364.4 ps     missed
insertion, latest register 637.7 ps     601.5 ps     600 ps missed
skew (late)                73.2 ps      112.5 ps     100 ps missed
flat setup, SS             -25.5 ps     -22.4 ps     missed
flat hold, FF              -2.0 ps      +3.7 ps      met
trunk check                FAIL         FAIL         missed
========================== ============ ============ =====================

The latest register is now ``u_cfg_bridge.access_reg[26]`` (601.5 ps) and
the earliest ``u_bm_arbiter.gen_hold[4].record_reg[14]`` (489.1 ps), so
the skew over both levels grew as the trunk got faster. The flat setup miss
is ``u_slice3/u_out.fill_set[6]``, reached from the north-band arbiter
across both rows: the slice's timing view gives that pin 22 ps more room
than the flat netlist does. The trunk check still finds six node and half
nets mostly below M6, and branch lengths 9.1% apart (505 to 556 um).
