top-route-1: the top on the routed slice's views, stopped in global routing
==========================================================================

The top was rebuilt from floorplan on the views written from slice-route-2
(one OpenROAD session a corner), with its own chains stitched (791, 791,
791 and 187 flops) and the stock clock tree, eight threads. The run was
stopped in global routing, where overflow grew with every extra iteration
(congestion report after 5 iterations 10,721 entries, after 10 over
20,000). Three faults were found.

Clock tree. The tree builder put the eight slice clock pins and the eleven
clock gates on one macro net (``Clock net "clk" for macros has 17 sinks``),
delayed the ungated registers to the slices' insertion delay, and gave the
gated branches trees of their own under the gates. At SS, with placement
wires:

.. code-block:: text

   slice clock pins      445 to 500 ps   (trunk budget 220 ps)
   clk registers         526 to 894 ps   skew 369 ps
   hclk registers        255 to 407 ps   skew 152 ps

The path to ``u_slice1/clk`` spends 144 ps in three wire buffers between
the ``clk`` pin on the west edge and the tree's root at the sinks' centre,
two levels of 76 and 111 ps over long wires, and 80 ps in three delay
buffers. With the slice's own 207 to 270 ps behind its pin, the deepest
flop sits near 770 ps, over the 600 ps limit. Hold after the tree was -160
ps on chain links from gated to ungated registers.

Constraints. Setup stayed at -241.5 ps on scan enable pins of ``hclk``
registers. In the flow's constraints ``scan_en`` is timed from ``clk`` and
left free, so its paths into the ``hclk`` domain fell under the 1 ns bound
that the crossings get, although the port only changes between shift
bursts. Sign-off's modes hold ``scan_en`` by case analysis and have no such
path.

Routing. The first global route (``-congestion_iterations 0``, 8 threads)
overflowed on M5 (274,841), M7 (122,941) and M3 (84,338), all on the tag
nets of the slices (``tag_rsp_data`` and ``tag_wr_data`` make up 95% of the
congestion report). Routes of row 1's tag nets were guided on M5 over
row 0, which the slice abstract blocks, for example:

.. code-block:: text

   tag_wr_data[1500]
   310650 0 311220 126540 M5

while a net whose two pins share one global-routing cell column takes the
intended straight M7 path (``tag_rsp_data[1917]``: M7 from 0 to 126.54 um).
Removing every supply strap in a trial session changed little (M7 overflow
138,188), so the M7 straps alone are not the cause. Each row 1 tag port
sits on the M7 track nearest its slice pin, chosen without regard to the
M7 supply straps and to the 0.57 um routing cells, so many nets need a
sideways step, and over a slice there is no horizontal layer for it. The
next run places each of these ports on a free M7 track inside its slice
pin's routing cell column and clear of the straps, so that the only
sideways steps fall in the channel between the rows.

Fixes for the next top run:

- the ports of row 1 as above;
- a trunk of our own from ``clk`` along the channel between the rows,
  tapping each slice pair, with the clock gates' clock pins moved onto the
  register tree after it is built (as for the slice's SRAMs);
- in the flow's constraints, ``scan_en`` paths into ``hclk`` registers get
  the shift period instead of the crossing bound.

Nothing of this run reached detailed routing, so the top has no routed
database, GDS or full sign-off run yet.
