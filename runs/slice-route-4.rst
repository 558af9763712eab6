slice-route-4: the slice rebuilt with the scrub floor and the new tag budgets
============================================================================

The slice was rebuilt from synthesis on a new machine (``make
route-tag_slice``, eight threads) at commit 5c65366. Against slice-route-3
the RTL has the scrub rate floor, and the constraints give the tag pins the
budgets of the port-buffer band: 400 ps on inputs and 430 ps on outputs,
with 19.5 fF on every tag output.

Flow
----

============================= ============= =============
step                          slice-route-3 slice-route-4
============================= ============= =============
cells at synthesis            41,353        41,238
utilization at placement      -             44.8%
setup at SS after placement   -             +88.8 ps
global route overflow         0             0
detailed route, violations    0             0 (14,820 in the first pass)
setup at SS, final report     +22.9 ps      +61.6 ps
hold, final report            +8.9 ps       +14.8 ps
cell area                     6,746 um2     6,750 um2
utilization                   49.4%         49.4%
SLVT share                    12.6%         11.1%
============================= ============= =============

Detailed routing took 41 minutes and 17.8 GB. The threshold-voltage ECO
found no path under its 10 ps margin and swapped nothing.

Sign-off, first run
-------------------

``signoff run signoff/tag_slice.toml -j 4 --record`` on this database::

    FAIL  electrical   11 of 13 items passed, 1373 s
            fail capacitance/func/FF: 1 pins over; worst _44537_/Y 23.65 fF (at most 23.04)
            fail capacitance/shift/FF: 1 pins over; worst _44537_/Y 23.65 fF (at most 23.04)
    SIGNOFF FAIL tag_slice (not signed off): 27 passed; failed: electrical

``_44537_`` is an AOI21x1 in SLVT driving 14 loads spread over 20 um. Its
limit at FF is lower than at SS, and the flow's repair before routing saw
the net with estimated parasitics, 2.6% below the extracted load.

Fix
---

The slice gets the top's second ECO (``flow/lib/eco_repair.tcl``) after the
threshold-voltage ECO: slew, capacitance and hold repair on the routed
database with the extracted parasitics of both corners, then incremental
routing of the nets that changed. ``ECO_HOLD_MARGIN`` is 5 ps. It is now a
step of ``make route-tag_slice``.

.. code-block:: text

   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0960] ECO added 1 cells and resized 0, 2 nets to route again.
   [INFO DRT-0199]   Number of violations = 0.

The routing of the ECO took about 12 minutes, ending with no violation. The
final report after it gives the same slack (+61.6 ps setup, +14.8 ps hold)
and 46,794 cells. The views were written again from the new database, one
session a corner; the abstract is unchanged.
