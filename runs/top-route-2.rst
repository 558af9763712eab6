top-route-2: the top routed to GDS on the trimmed slice abstract
================================================================

The top was rebuilt from floorplan with the slice abstract that leaves out
its M6 obstruction and with M6 blocked over each slice by the top's
floorplan (top-route-1), eight threads. The clock tree is still the stock
one, with the clock gates on the slices' macro net (``Clock net "clk" for
macros has 18 sinks``).

Global routing had no overflow on any layer after ten extra iterations,
against 487,101 in top-route-1, with M7 at 19.9%:

.. code-block:: text

   M6              645877        132861           20.57%             0 /  0 /  0
   M7             2801256        557337           19.90%             0 /  0 /  0
   Total          8018521       1392295           17.36%             0 /  0 /  0

The flow's repair after global routing was stopped once: its hold loop ran
for over 20 minutes at -123.4 ps without gain, on scan links between
registers of the gated and ungated branches (``u_cfg_bridge.cfg_valid_reg``
SI pins), which no buffer can fix without breaking setup while those
branches stay unbalanced. The top now skips that repair
(``SKIP_INCREMENTAL_REPAIR = 1``) and global routing was run again from the
same clock tree.

Detailed routing took 84 minutes. Violations after each pass: 7,593, 994,
588, 29, 5, 5, then one M2 spacing violation that the router kept until it
stopped. It is left for an ECO on the routed database.

The flow's own figures at SS on the routed top (extraction by the flow):

================== =============
item               top-route-2
================== =============
setup WNS          -119.3 ps
setup TNS          -8,728.2 ps
hold WNS           -188.2 ps
router violations  1 (M2 spacing)
cells (own)        18,527, 2,492 um2
SLVT share         9.9%
================== =============

The worst setup paths run inside the backing-memory arbiter
(``u_bm_arbiter.u_arbiter.above_reg[6]`` to ``u_bm_arbiter.u_output``), 11
cells deep, behind a clock gate of the hold registers. Setup and hold both
follow from the unbalanced gated branches, which is the next fix (an own
trunk and the gates' clock pins on the register tree).
