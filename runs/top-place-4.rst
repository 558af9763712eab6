top-place-4: slice reset synchronizer, both levels placed
=========================================================

top-place-3 missed setup on one endpoint, the core reset into a slice:

.. code-block:: text

   Setup at SS: WNS -25.1 ps, TNS -25.1 ps. Hold: WNS -0.4 ps

The record of top-place-1 gives the cause: one synchronizer flop in the top
drives ``rst_n`` of all eight slices, and inside the slice the reset fans out
to every control register in the same cycle.

We first registered ``rst_n`` at the slice pin. The testbench then failed
from random starts (``+verilator+rand+reset+2``) in every run:

.. code-block:: text

   ERROR 1 (cycle 3): a tag port strobe is 1 while rst_n is asserted

With a plain pin register the slice's outputs fall one edge later than the
top's, so a slice could still issue a tag read while the interface says that
``rst_n`` holds the tag interface idle. The slice now releases ``rst_n``
through its own ``reset_sync``. Assertion stays asynchronous, so the slice's
outputs fall at the first edge as before, and the path from the top's
synchronizer to the slice ends at the slice synchronizer's reset pins, which
the slice's SDC bounds to one ``clk`` period like the top's resets. The bench
passes from random starts.

Both levels were then rebuilt from synthesis with ``make place`` (8 threads):

=============== ============ ============ ============ =============
level           WNS before   WNS after    TNS after    utilization
=============== ============ ============ ============ =============
tag_slice       +48.9 ps     +63.6 ps     0            45.2%
sabugal_tag     -25.1 ps     +6.6 ps      0            5.6%
=============== ============ ============ ============ =============

The slice's worst paths now start at the Q0 register
(``u_req.main_valid`` to the in-flight table's tag fields, 14 cells,
+71.7 ps). The top's worst paths end at the AHB-Lite slave's address-phase
registers from ``ahb_hready`` (5 to 7 cells, with 1.0 ns of the 2.0 ns
period given to the fabric). Hold at placement (-17.9 ps in the slice) is
left to the repair after the clock tree, which is not part of this run.
