final-slice-1: first build of the final slice
=============================================

The final revision's slice, built from the patched tree (``make final``)
with the base floorplan, pins and clock targets, at commit c140c15, eight
threads. It was stopped after the threshold-voltage ECO and rebuilt from
resize as final-slice-2.

============================== ================== ==================
figure                         global route       routed, after the
                                                  swaps
============================== ================== ==================
setup WNS (SS)                 +0.09 ps           -82.7 ps (-115.8
                                                  before the swaps)
setup TNS                      0                  -4.6 ns
slew violations                2                  98 pins
detailed route                 -                  0 violations, 40 min,
                                                  18.0 GB
============================== ================== ==================

Cause
-----

Every failing path ends in the walk's marking of the in-flight table's
retired bits, through one net::

    place5587/Y (BUFx24_ASAP7_75t_L)     78.55  963.26
    _53528_/Y (OR3x1_ASAP7_75t_SL)      273.55 1236.81
    u_table.retired[209]$_DFFE_PP_/D           1253.29
    slack (VIOLATED)                           -115.81

``net5586`` has 142 loads in a 19 x 14 um box, all driven by one BUFx24 that
placement repair inserted. Global routing estimated it within the limits;
the detailed router made it a chain across the table on M2 and M3, and the
loads saw 0.48 to 0.53 ns of slew. The routed-database ECO found five such
nets and would have given each one buffer.

The ECO's own run was stopped by the kernel for memory (18.7 GB) while both
tops were in detailed routing, and was not repeated on this database.

Fix
---

Repair now holds fanout to 24 in the final slice (``MAX_FANOUT``, set by
``flow/lib/max_fanout.tcl`` before resize). At resize that buffered 426
nets with 696 buffers. The base slice is left as signed off.
