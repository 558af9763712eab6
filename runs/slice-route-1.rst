slice-route-1: first routing attempt of the slice
=================================================

The slice was taken from slice-place-5 through the stock clock tree, the
post-tree step of the flow library, global routing and into detailed
routing, with the flow's settings as they stand (8 threads), to get first
routing figures.

Global routing finished with no overflow on any layer:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      352921     168381   47.71%      0
   M3      494235     208246   42.14%      0
   M4      380315     118139   31.06%      0
   M5      387410      47223   12.19%      0
   M6      265980      22989    8.64%      0
   Total wirelength: 411410 um, routed nets: 42628

Detailed routing went from 22,830 violations after the first pass to 9,589
after the second, at about ten minutes a pass with the machine shared with
other runs. The run was stopped there, before the end of the working
session, so no routed database, no DRC count and no routed timing exist
yet. M2 and M3 carry most of the demand, as expected for a block whose SRAM
pins lie on M4 and whose tag bus enters on M5.

Not done in this run: the slice's own clock-tree script (SRAM clock pins on
the register tree, insertion at most 280 ps), antenna repair, the ECO stage
and GDS.
