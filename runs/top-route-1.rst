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

The flat-timing script (``scripts/flat_timing.tcl``) ran on this tree with
the top's placement-estimated parasitics and the routed slice's extracted
ones, at SS:

.. code-block:: text

   FLAT slow clk insertion_late_max_ps 894.2 limit 600 FAIL u_cfg_bridge.u_sync_request.stage1_reg$_DFF_P_/CLK
   FLAT slow clk skew_late_ps 296.3 limit 100 FAIL
   FLAT slow clk trunk_late_max_ps 506.4 limit - INFO u_slice1/clk
   FLAT slow clk trunk_late_min_ps 452.2 limit - INFO u_slice4/clk
   FLAT slow clk slice_tree_late_max_ps 248.8 limit - INFO u_slice0
   FLAT slow timing hold_slack_ps -129.4 limit 0 FAIL u_event_sync.evt_set_reg[84]$_DFF_P_/SI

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
Trial global routes on the same database (4_cts, the tree of this run),
each with ``-congestion_iterations 0``, left the overflow where it was:

=============================================================== ===========
trial                                                           overflow
=============================================================== ===========
as built                                                        487,101
every supply strap removed                                      486,717
row 1 tag ports moved to free M7 tracks clear of the straps,
inside their slice pin's 0.57 um routing cell column            487,249
=============================================================== ===========

Routing only three row 1 tag nets (``set_nets_to_route``) gave the same
picture: on M2 to M7 they were guided on M5 over row 0 with an overflow of
579, and with signal routing limited to M6 and M7 they took M7 with the same
overflow of 579, that is, about one unit in each of the 193 routing cells
over row 0. So the router gives M7 no capacity over the slices, although
the abstract obstructs only M1 to M6. Two further trials were not valid and
are not counted: ``odb::dbBox_destroy`` on the master's obstructions leaves
them in place (12 before and after), and a session that read the design
from DEF with the standard-cell LEFs counted the tracks twice.

A trial then settled it. With an abstract written without its M6 obstruction and read into a fresh floorplan, the
router's M7 resources rose from 637,091 to 2,801,256 and the three nets ran
straight down on M7 with no overflow:

.. code-block:: text

   M6              637285             0            0.00%             0 /  0 /  0
   M7             2801256           663            0.02%             0 /  0 /  0
   tag_rsp_data[1500]
   310650 0 311220 126540 M7

(that run also blocked M6 over each slice by a top-level obstruction, which
brought M6 back to 637,285). The global router blocks the layer above a
block's highest obstruction. Our abstract obstructs up to M6, the slice's
top layer, so M7 over every slice was lost to the router.

Fixes for the next top run:

- the slice abstract without its M6 obstruction, and M6 blocked over each
  slice by the top's floorplan instead (``flow/tag_slice/views.tcl``,
  ``flow/sabugal_tag/floorplan.tcl``);
- a trunk of our own from ``clk`` along the channel between the rows,
  tapping each slice pair, with the clock gates' clock pins moved onto the
  register tree after it is built (as for the slice's SRAMs);
- in the flow's constraints, ``scan_en`` paths into ``hclk`` registers get
  the shift period instead of the crossing bound (already in
  ``constraints/sabugal_tag.sdc``).

Nothing of this run reached detailed routing, so the top has no routed
database, GDS or full sign-off run yet.
