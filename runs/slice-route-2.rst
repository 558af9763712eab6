slice-route-2: the slice routed to GDS with scan chains and its own clock tree
=============================================================================

The slice was placed again with the chains stitched after global placement
(four chains of 1,820 or 1,821 flops), its SRAM clock pins joined to the
register tree after the tree was built, and global routing told to keep
more of M2 and M3 free (adjustments 0.5, 0.35 and 0.15 on M2, M3 and M4 to
M6, against the platform's 0.25 on every layer). slice-route-1 had left most
of its detailed-routing violations on M2, where every cell pin is reached.
Eight threads, from global placement to GDS in 59 minutes.

.. code-block:: text

   [INFO FLW-0920] Clock pins of 2 SRAMs taken off the clock net.
   [INFO FLW-0921] u_map.u_sram.u_ram clock pin on clknet_leaf_60_clk, driver 13.2 um away.
   [INFO FLW-0921] u_state.u_sram.u_ram clock pin on clknet_leaf_175_clk, driver 13.5 um away.
   Layer   Resource   Demand   Usage (%)   Overflow
   M2      234017     127549   54.50%      0
   M3      412353     191774   46.51%      0
   M4      424114     159804   37.68%      0
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing needed eight passes and 30 minutes (violations after each:
13,761, 2,128, 1,693, 30, 2, 1, 1, 0), against 22,830 and 9,589 after the
first two passes of slice-route-1, which took 11 and 13 minutes each.

Hold repair after the tree added 3,694 buffers (3.2% of the area), mostly on
the SRAM inputs, whose model asks 50 ps of hold at every corner. A path into
``wd_in[8]`` of the 256x128 at FF after global routing carried seven hold
buffers. The slice's tree at SS after global routing reached the flops in
207 to 270 ps, the latest being the 256x128's clock pin (its leaf net has 17
sinks), so the tree meets its 280 ps budget with 10 ps to spare.

=================== ============== ==============
item                slice-route-1  slice-route-2
=================== ============== ==============
stage reached       detailed route GDS
violations          9,589 (2nd)    0
setup WNS at SS     -              +50.4 ps
hold WNS            -              +14.9 ps
utilization         -              48.6%
cells               -              44,636
SLVT share          -              13.0%
=================== ============== ==============

The flow's own figures use its estimate of the extracted wires. Sign-off's
extraction and timing are in the slice's sign-off run. The floorplan and
scan target check passed on the routed database, and the scan shift
simulation passed on its netlist (4 of 4 chains).
