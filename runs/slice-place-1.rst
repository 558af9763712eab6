slice-place-1: tag_slice through detailed placement
===================================================

The first placement of the slice in its new 149.04 x 110.16 um outline met
the placement targets with room to spare. The figures are at SS with scan
flops, 5% OCV and 30 ps uncertainty, ideal clocks and placement parasitics.

.. code-block:: text

   Utilization 44.5% (6081 um2 of cells over 15763 um2 of core less 2107 um2 of macros)
   Setup at SS: WNS 74.7 ps, TNS 0.0 ps. Hold: WNS -17.9 ps
      74.7  12  u_req.main_valid$_SDFF_PN0_/QN -> u_table.id[2]$_DFFE_PP_/D
      87.7  14  u_req.main_valid$_SDFF_PN0_/QN -> u_table.wait_index[34]$_DFFE_PP_/D

The worst paths run from the Q0 register to the table's entry write at Q1,
through the same-set check and the free-entry pick. Hold is not repaired
before the clock tree.

check_floorplan passed every item. Run on a DEF of this database with the
256x64 turned from MY to R0, it failed as it should:

.. code-block:: text

   FAIL sram_256x64: u_map.u_sram.u_ram fakeram_256x64 R0 at (0.054, 66.000)-(16.774, 108.000), pins west, wanted MY with pins east, flush with the north-west core corner
   check_floorplan: tag_slice FAIL (1)

The CI check on the global placement of this run failed on supplies. Port
and timing buffers that placement adds reach no supply net, since the flow
applies the connection rules only at the final report:

.. code-block:: text

   FAIL supply_pins: 6296 supply pins unconnected place7183/VDD place7183/VSS ...
   [WARNING PSM-0039] Unconnected instance _50302_/VDD at location (12.161um, 48.891um).

Global placement, resizing and detailed placement now end with
``global_connect``, and the grid is checked without the standard cells,
which are not on their rows after global placement. The rerun
(slice-place-2) placed the same cells in the same places, and the CI check
passed.

=============== ============= =============
item            slice-place-1 slice-place-2
=============== ============= =============
WNS at SS       74.7 ps       74.7 ps
unconnected     6,296 pins    0
CI check        FAIL          PASS
=============== ============= =============
