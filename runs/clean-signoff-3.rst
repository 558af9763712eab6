clean-signoff-3: make signoff from a fresh clone, and the slice edge strips
===========================================================================

``make signoff`` ran again from a fresh clone into an empty build folder.

.. code-block:: text

   git clone /work/main clean && cd clean     # at ce85478, build folder empty
   make signoff > clean-signoff.log 2>&1

It started at 03:13 UTC from ``ce85478``. Two commits were pulled into the
clone while it ran, each before any step that reads the files they change.
The Makefile is the same in all three, so the running ``make`` took their
scripts as it reached them:

- ``5d8ad82`` (ECO clean-up), at 03:19, with the slices in placement.
- ``120ee10`` (slice edge strips), at 06:50, after both tops' full routes
  had started and before either top's first ECO round. The tops'
  floorplans had run without the strips, so their ECO blocked them
  (``FLW-0968``, 80 strips on each top).

What the run reached
--------------------

================== ================================ ============================
step               base                             final
================== ================================ ============================
slice to GDS       46,801 cells, 49.4%, 04:22       48,572 cells, 50.8%, 04:22
slice sign-off     SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
                   (setup +11.9 ps, hold +10.4 ps,  (setup +3.8 ps, hold +6.3 ps,
                   IR 0.86%, 36.56 mW, mutants      IR 0.56%, 36.75 mW, mutants
                   96.7%)                           93.3%)
top detailed route ends at 06:42, 1 violation       ends at 07:00, 2 violations
================== ================================ ============================

The slices repeat clean-signoff-2 to the cell and to 0.1 ps.

The violations at the slice edge
--------------------------------

Both full routes left the violations of clean-signoff-2, at the same
places and on nets of the same names:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_slice5 net:net13517
       bbox = (329.9940, 158.1660) - (330.0070, 158.1840) on Layer M2      (base)
   violation type: Metal Spacing
       srcs: inst:u_slice5 net:net13529
       bbox = (329.9940, 206.0460) - (330.0070, 206.0640) on Layer M2      (final)
   violation type: Short
       srcs: obstruction:  net:net13527
       bbox = (329.9730, 204.0320) - (330.0480, 204.0640) on Layer M6      (final)

``u_slice5`` spans x = 181.008 to 330.048 um, so these lie at its east
edge. The guides and wires of the nets, read from the base's and the
final's ``5_route.odb``:

- ``net13517`` joins ``_14401_`` in the north band (327.1, 245.7) to
  ``wire13518`` in the column channel (338.3, 152.8). Its guide runs down
  on M7 in the gcell column x = 329.46 to 330.03, which lies inside the
  slice, and turns east on M4 at y = 152.8. The router kept the net off
  M7 and ran it 87 um down on M3 at x = 330.021, inside the slice, with an
  M2 jog at y = 158.175 beside the slice's obstruction.
- ``net13527`` has the same kind of guide (M7 in the same gcell column,
  then M4 east at y = 198). Its wire comes down on M7 at x = 330.0, and
  the via to M6 at y = 204.048 lands inside the top's M6 blockage over
  the slice.

The slice abstract's obstructions on M1 to M5 end at x = 0.054 and
148.986 um, 54 nm short of each side edge (tag_slice.lef, ``OBS``), so a
strip along the east and west edges reads as free. One M3 track lies in
it, which the detailed router used. The M4 tracks that cross the strip
would also let the global router count capacity across the gcell edge at
the slice's side, which fits guides that turn from M7 to M4 in a column
inside the slice; the global router's capacity map was not read to
confirm it. A scan of the base's routed wires found three nets with
points in such strips (``net13517``, ``net8181`` at ``u_slice6``, and
``_02162_`` at ``u_slice4``); no supply shape lies in them.

The top's floorplan now blocks each strip on its layer
(``flow/sabugal_tag/slice_edges.tcl``, from the slice master's
obstructions by query). The ECO blocks them on a top routed before, and
its clean-up creates nets again for new guides where a first clean-up
round leaves violations on the same nets (``5d8ad82``).

ECO rounds
----------

Both first rounds blocked the 80 strips of their top and routed the
nets of their edits. The router ended with no violation, in the base
after four iterations and in the final after a few more, so neither round
needed a clean-up round:

================================== ============================ ============================
round 1                            base                         final
================================== ============================ ============================
cells added, resized; nets routed  176, 40; 426                 144, 22; 330
router violations after iteration  2,015, then 0                2,260, then 0
0, at the end
time (swaps to written database)   43 min (06:51 to 07:34)      44 min (07:09 to 07:53)
final report after the round       setup +12.0 ps, hold +2.5 ps setup +10.5 ps, hold -3.7 ps,
                                   7 slew violations            2 slew violations
================================== ============================ ============================

In clean-signoff-2 a round took one to two hours, most of it in clean-up
rounds that routed the slice-edge nets again and left them as they were.

Later rounds
------------

================================== ============================ ============================
round                              base                         final
================================== ============================ ============================
2                                  10 cells added, 3 resized,   stopped on ODB-0370 (below)
                                   26 nets; router 0; report:
                                   setup +12.0 ps, hold +7.5
                                   ps, 4 slew violations
3                                  nothing to change            -
                                   (``FLW-0966``), rounds end
================================== ============================ ============================

The base's four slew violations are the inputs of tag port buffers:

.. code-block:: text

   port_buffer_tag_wr_set_147_/A         320.00  557.69 -237.69 (VIOLATED)
   port_buffer_tag_wr_set_148_/A         320.00  551.12 -231.12 (VIOLATED)
   port_buffer_tag_wr_set_146_/A         320.00  385.81  -65.81 (VIOLATED)
   port_buffer_tag_rd_id_42_/A           320.00  324.15   -4.15 (VIOLATED)

Each is driven by a row 1 repeater of ``u_slice7`` in the row channel,
already at BUFx6f in SLVT. The full route's global router, which needed
two sets of 30 extra iterations to remove its overflow, left the nets on
M1 to M3 only: east along the row channel to x = 655.5 um, down the east
margin and back west along the south band, 268 um, where the direct path
is 127 um on M7 over ``u_slice3``. No gcell over row 0 was reported
congested. Created again inside an incremental session on a copy of the
database, the same nets were given guides within 1.2 um of their pins in
x, on M7 (7 s of global routing). The ECO now does that for every kept tag
driver with a slew violation whose guides reach more than 20 um beyond
its net's pins (``4d3b7de``, ``FLW-0969``); on the copy it picked these
nets and ``tag_wr_set_150_slice`` as well.

The final's second round created again a net that had lost its route
to the hold buffers, and a pin of it belongs to a dont_touch port buffer:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance port_buffer_tag_rsp_data_1517_

The code of ``ce85478`` would have stopped the same way. The net is now
created again with such cells released for the reconnection
(``4d3b7de``), and the final revision's steps after its route did not run.

Base top sign-off
-----------------

``signoff run signoff/sabugal_tag.toml`` on the base top fails two
checks; every other finished check passes, slack (36 of 36), LVS, grid,
power and equivalence among them:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst port_buffer_tag_wr_set_147_/A 0.5577 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 78.399 ps (at most 60), u_cfg_bridge.access_reg[35]$_DFF_P_/CLK; 1 of 2970 pins over

The clock slew is on the leaf ``clknet_2_3_0_u_cfg_bridge.access_clk``.
The ECO's first round gave a register 77 um from the leaf's driver a
buffer of its own (``clkleaf_buffer_2``), and the leaf then ran past
``access_reg[35]``, 53 um out and within the 55 um reach, to that buffer.
A register that is nearer to the new buffer than to the driver now joins
it (``122647a``). The ECO's clock-leaf step, run alone on a copy of the
base's routed database, gave ``clkleaf_buffer_2`` both registers.

End of the run
--------------

``make signoff`` ended at about 09:40 with its summary:

.. code-block:: text

   run                          verdict     setup ns     hold ns      util %        IR %    power mW
   tag_slice                    PASS          0.0119     0.01039       56.51      0.8599       36.56
   sabugal_tag                  FAIL         0.01197    0.009393        78.3       1.534       301.5
   tag_slice_final              PASS        0.003798    0.006306       57.72      0.5591       36.75
   build/signoff/sabugal_tag_final no report.json

The base top's sign-off ends ``SIGNOFF FAIL sabugal_tag (not signed off):
28 passed; failed: clocks, electrical``. DRC (3,448 s), routing, LVS,
slack, IR (1.53%), mutants and every other check pass. Of the own checks
on the base, the floorplan check, SLVT share (8.2% top, 11.1% slice) and
scan shift (4 of 4 chains at the slice, 36 of 36 at the top) and the
four-state reset check pass;
flat timing and the trunk check fail as in their pending rows, flat
insertion now 654.5 ps against 600 and flat skew 98.9 ps (within 100).
The revision comparison passes on outline, pins, pin order and slice
placement at both levels and fails on the final's missing flat timing.

The final revision's top sign-off, views and flat timing did not run, so
the block needs another clean run before it is signed off.

Trials after the run
--------------------

- One ECO round with the script of ``122647a`` was run on a copy of the
  base's routed database (4 threads): ``FLW-0969`` created five detoured
  tag nets again, the clock-leaf step gave ``clkleaf_buffer_2`` both
  registers, and the router ended with 0 violations. Its final report
  has no slew over 332.4 ps (three pins, the worst
  ``port_buffer_tag_wr_data_1515_/A``; the detoured nets' 558 ps is gone),
  hold +0.8 ps and setup -4.4 ps. The trial left out the
  threshold-voltage swaps that run before and after the rounds in
  ``make``, which is where setup is mended, and it was not signed off.
- The final top was started again from its floorplan at ``122647a``, with
  the strips blocked there (``make route-sabugal_tag REVISION=final``); at
  10:05 its detailed route was in progress, and it was not finished
  within this record.
