slice-synth-1: first synthesis of tag_slice
===========================================

The first synthesis of the slice at full size (``IFT_DEPTH`` 40) came out
well above the plan's 24,000 cells. Synthesis used the settings for ASAP7 at
this size: no adder map, ``SYNTH_ARGS = -noabc``, ABC's speed script, LVT,
RVT and SLVT with LVT first, DFFHQx4 barred, mapping at the slow corner.

.. code-block:: text

   Cells of tag_slice at 1_synth
     other_sequential     7280     2122.8 um2
     logic               26411     3029.1 um2
     buffer               4179      313.1 um2
     inverter             2842      124.6 um2
     total               40713     5589.8 um2 (no tap, fill, decap or macro)
     SLVT                 9166      22.5%

The in-flight table holds most of the flops: ``u_table.tag`` and
``u_table.victim_tag`` 920 each, ``u_table.set`` 800, ``u_table.id`` and
``u_table.retired`` 320 each, ``u_table.wait_index`` 240.

At the planned 120 x 89 um the placed cells would fill about 74% of the core
beside the SRAMs. We sized the outline from these figures instead. With scan
flops the cells take 6,120 um2, and with 12% for the clock tree and repairs
6,850 um2 at 50% needs 13,700 um2 of core beside the SRAMs. The slice is now
149.04 x 110.16 um and the top grows with it.

============== ============== ==================
item           plan           after this run
============== ============== ==================
cells          24,000         40,713
cell area      4,100 um2      5,590 um2 (6,120 with scan flops)
slice outline  120 x 89 um    149.04 x 110.16 um
top die        540 x 218 um   656.1 x 260.28 um
============== ============== ==================

Timing was not checked at this stage.
