slice-cts-1: post-tree constraints on the placed slice
======================================================

This run took slice-place-4 through the stock clock tree only to prove the
step that follows it: with ``SKIP_CTS_REPAIR_TIMING = 1``, post_cts.tcl
sets ``clock_tree_built``, reads the flow's constraints again and repairs.
The port delays were rewritten against the register nearest the mean
arrival, as intended:

.. code-block:: text

   set_input_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_table.issued[16]$_SDFFE_PP0P_/CLK}] [get_ports {cfg_addr[0]}]
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1564 hold buffers.

The hold buffers took the slice from 45.4% to 48.0% of the core beside the
SRAMs, two points short of the 50% limit for the routed database. The clock
tree itself (one level, SRAMs on their own net) is the stock one and is not
judged here.

================ ============= ===========
item             slice-place-4 slice-cts-1
================ ============= ===========
WNS at SS        48.9 ps       19.6 ps
hold             -17.8 ps      14.6 ps
utilization      45.4%         48.0%
cells            40,766        43,138
================ ============= ===========
