top-cts-1: top clock tree on slice views written before the slice's tree
========================================================================

The top was taken from a fresh placement (scan chains 32 to 35 stitched,
791, 791, 791 and 187 flops, six synchronizer first stages left out) into
the stock clock tree, with the slice views that were written from the
placed slice. Timing after the tree was far off, at 4 threads:

.. code-block:: text

   [INFO RSZ-0094] Found 5350 endpoints with setup violations.
   final | ... | -14264.901 | ... | u_cfg_bridge.u_hold_gate.u_icg/SE
   [INFO RSZ-0046] Found 8600 endpoints with hold violations.

The worst path shows why. The register tree starts with 590 delay buffers
(``delaybuf_2387_clk`` to ``delaybuf_2974_clk``), 15 ns in all, before the
first tree buffer. The tree builder balances the top's registers against
the slices' clock pins, and the slice view written from the placed slice has
no clock tree behind its ``clk`` pin, so the pin carries the whole
unbuffered clock net:

.. code-block:: text

   pin("clk") { ... capacitance : 3415.4351; ...
       timing_type : max_clock_tree_path; ... values("0.00000");

Eight such pins on one macro net take about 15 ns to switch, and the
register tree was delayed to match.

Fix: the top's tree is built only on views written from the routed slice,
whose ``clk`` pin is the input of the first tree buffer and whose clock tree
path gives the slice's own insertion delay. The Makefile's ``views`` target
now reads ``6_final.odb``, and the top's placement depends on it. The run was
stopped before global routing; its placement is kept as the start of the
next top run.
