Sabugal-TAG integration notes
=============================

Sabugal-TAG is one hard block, the RAS tag manager of one quarter of an
HBM3E stack. It holds eight hardened ``tag_slice`` partitions of
149.04 x 110.16 um, one per pseudo-channel, and the top's own logic in the
bands and channels between them. The kit is ASAP7. Ports, encodings and
registers are defined in the interface note, and sizes and budgets in the
specification.

Placement
---------

The die is 656.1 x 268.38 um, and the core lies 2.16 um inside every die
edge. The block is drawn to be placed with its south edge facing the HBM
controllers of its quarter stack and its north edge facing the home agents
and the backing memory. A mirrored placement (MY) would reverse the order of
the slices and of the ways along the south edge, and the controllers'
pseudo-channel order would have to follow. Its signals are routed on M1 to
M7, and its supply grid reaches M9.

Slice ``s`` stands in column ``s mod 4`` from the west and in row
``s div 4`` from the south. The columns are 161.04 um apart (12 um
channels), and the rows 122.04 um apart (11.88 um channel). Every slice is
placed in R0 and locked.

============ ====== === ======================= ===========
instance     column row origin (um)             orientation
============ ====== === ======================= ===========
``u_slice0`` 0      0   (19.968, 12.150)        R0
``u_slice1`` 1      0   (181.008, 12.150)       R0
``u_slice2`` 2      0   (342.048, 12.150)       R0
``u_slice3`` 3      0   (503.088, 12.150)       R0
``u_slice4`` 0      1   (19.968, 134.190)       R0
``u_slice5`` 1      1   (181.008, 134.190)      R0
``u_slice6`` 2      1   (342.048, 134.190)      R0
``u_slice7`` 3      1   (503.088, 134.190)      R0
============ ====== === ======================= ===========

Pins
----

The pins are placed by ``flow/sabugal_tag/pins.tcl``. The counts below were
read from the top's floorplan database with OpenROAD. The east edge carries
no pin.

===== ===== ===== ================================================= ==================
edge  layer pins  contents                                          span along the
                                                                    edge (um)
===== ===== ===== ================================================= ==================
south M5    2,276 tag ports of slices 0 to 3                        under each column
south M7    2,276 tag ports of slices 4 to 7                        under each column
north M5    73    home-agent port 0                                 94.48 to 255.52
north M5    53    backing-memory port                               296.03 to 376.04
north M5    73    home-agent port 1                                 416.56 to 577.60
west  M4    72    ``scan_in`` and ``scan_out``, in pairs            16.14 to 102.30
west  M4    3     ``scan_en``, ``rst_n``, ``clk``                   126.25 to 130.24
west  M4    3     ``hclk``, ``hresetn``, ``ras_irq``                138.20 to 142.19
west  M4    93    AHB-Lite                                          148.19 to 262.38
===== ===== ===== ================================================= ==================

Each slice's tag ports lie under its own column, from 1.02 um to 148.04 um
east of the slice's origin. Row 0's ports sit on M5 on the slice pin's own
track. Row 1's sit on the nearest M7 track, because their wires run north
over row 0 on M7. Within a column the order from the west is ways 0 to 3,
then the read and write control (``tag_rsp_valid``, ``tag_rsp_id``,
``tag_rd_*``, ``tag_wr_valid``, ``tag_wr_release``, ``tag_wr_set``), then
ways 4 to 7. Each returned bit ``tag_rsp_data`` sits beside the written bit
``tag_wr_data`` of the same index, so the read and write data of one way
lie together.

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the grid, 2 um wide
and running the full core height. Each rail has a strap every 6 um, and the
two rails alternate.

Clocks
------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to each other.
In shift mode both run at 100 MHz. The clock pins are assumed to be driven
by a BUFx4.

The insertion budget of ``clk`` comes from the neighbours. The HBM
controllers and the mesh stop share single-cycle paths with the block and
balance to 600 ps, so every flop and SRAM of both levels must be reached
within 600 ps of the ``clk`` pin at SS, with at most 100 ps of skew. The
figure includes the BUFx4 driver (about 40 ps) and the 5% derate. The
flat-timing script holds only ``clk`` to these limits and reports ``hclk``
for information.

============================================ ==================================
part of the ``clk`` path at SS               budget
============================================ ==================================
``clk`` pin to every flop and SRAM, flat     at most 600 ps, skew at most 100 ps
trunk, pin to the eight slice clock pins     at most 280 ps, matched within 10 ps
slice tree, slice pin to its latest leaf     at most 240 ps
margin                                       13 ps
============================================ ==================================

Insertion and skew are measured across both levels by that script
(``make flat-timing``), because each level's sign-off counts only its own
registers. The measured figures are in the README, table Targets and
results, and in the run records.

Port budgets
------------

Each budget is the time allowed outside the block, counted from the mean
clock arrival at the block's own registers of that clock. A neighbour
therefore sees the block's registers as clocked at their mean insertion.
Minimum delays are 0 on every port. The constraints are in
``constraints/sabugal_tag.sdc``.

==================== ======================================== ======== ======= ====== =====
interface            ports                                    clock    budget  driver load
==================== ======================================== ======== ======= ====== =====
HBM tag              ``tag_*``                                ``clk``  350 ps  BUFx2  3 fF
home agents          ``ha0_*``, ``ha1_*``                     ``clk``  450 ps  BUFx4  6 fF
backing memory       ``bm_req_*``                             ``clk``  550 ps  BUFx4  6 fF
AHB-Lite, interrupt  ``ahb_*``, ``ras_irq``                   ``hclk`` 1.0 ns  BUFx2  6 fF
scan, func mode      ``scan_in``, ``scan_out``, ``scan_en``   ``clk``  100 ps  BUFx2  6 fF
scan, shift mode     ``scan_in``, ``scan_out``                ``clk``  200 ps  BUFx2  6 fF
==================== ======================================== ======== ======= ====== =====

Chain 35 is timed on ``hclk``, the other chains on ``clk``. Setup
uncertainty is 30 ps on ``clk`` and 60 ps on ``hclk``, and hold uncertainty
10 ps on both. Every pin of the block is held to a 320 ps slew. ``rst_n`` and ``hresetn``
are asynchronous and reach only the reset synchronizers, so they need no
budget from the chip.

Resets and bring-up
-------------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer, one per domain. The clock of a domain must run for its reset
to take effect at the outputs and to be released.

=========== ================================ =====================================
reset       while asserted                   after release
=========== ================================ =====================================
``rst_n``   From the first rising ``clk``    The top's core logic leaves reset at
            edge, ``hax_req_ready``,         the third rising ``clk`` edge after
            ``hax_rsp_valid``,               ``rst_n`` rises, and each slice two
            ``bm_req_valid``,                cycles later. The slices clear their
            ``tag_rd_valid``,                SRAMs (256 cycles) and accept no
            ``tag_wr_valid`` and             lookup until their tags have been
            ``tag_wr_release`` are 0.        initialized. STATUS[0] (0x018) reads
            Lookups, records and events in   1 about 16 ``clk`` and 3 ``hclk``
            flight are lost, and the HBM     cycles after release, and slice
            controllers drop their           registers answer ERROR until then.
            reservations.
``hresetn`` ``ahb_hreadyout`` is 1 and       The first transfer served is one
            ``ras_irq`` 0. The cause         whose address phase is sampled at the
            register, mask and error log are third rising ``hclk`` edge or later.
            cleared. The core side keeps     The core side starts no slice
            running, and events raised       access until 8 ``hclk`` cycles after
            meanwhile set their cause bits   release, and a slice access cut off
            after the reset.                 by the reset is carried out first.
=========== ================================ =====================================

After ``rst_n`` software brings the block up as follows.

1. Wait for STATUS[0] (0x018) to read 1.
2. For each slice, write INIT_FIRST and INIT_LAST with the set range in use
   and write 1 to CTRL[1]. The full range takes about 1.8 ms at 1 GHz.
3. Poll each slice's STATUS until bit 0 (ready) reads 1.
4. Set SCRUB_INTERVAL if 64 cycles is not wanted, then set CTRL[0] to start
   the scrub walker.
5. Set CAUSE_MASK and enable ``ras_irq`` at the interrupt controller.

The home agents should start lookups only once every slice is ready. A port
holds a lookup that its slice cannot take, and every lookup behind it, until
the slice takes it. Dirty lines in the cache do not survive ``rst_n``.

Rules for the neighbours
------------------------

The HBM tag ports follow the interface note, section HBM tag interface
rules. Note in particular:

- The controller reserves a write slot for every tag read it accepts. Each
  returned read ends in exactly one ``tag_wr_valid`` for its set or one
  ``tag_wr_release`` pulse, which frees the slot. The pulse is one cycle
  long and carries no set, so the controller can keep its slots as a count
  per slice.
- ``tag_rsp_valid`` cannot be stalled and ``tag_wr_valid`` is never refused,
  so neither has a ready.
- Returns may come out of order, matched by ``tag_rd_id``, and a read
  accepted after a write to the same set must return the written data.

On the data side, the home agent and the backing memory must order every
data access to a (slice, set, way) behind the FILL, REFETCH and WRITEBACK
records already accepted on ``bm_req`` for that way. A hit can be reported
while its way's FILL is still in flight, and a NO_WAY response means that
the access is served uncached. The rule and the cases behind it are in the
interface note, sections Lookups and Requests that meet.

Scan
----

Every flop is on a chain except the reset synchronizers and the first stage
of each two-flop synchronizer. The kit's scan flop has an inverted output
only, so every stage inverts. No chain changes clock, and there are no
lockup latches. The flow writes each level's chains with their lengths to
``scan_chains.txt`` in its results.

======== ============================= ======== ========================
chains   through                       clock    ports
======== ============================= ======== ========================
0 to 31  the slices, ``4*s`` to        ``clk``  ``scan_in[31:0]``,
         ``4*s+3`` in slice ``s``               ``scan_out[31:0]``
32 to 34 the top's core registers      ``clk``  ``scan_in[34:32]``,
                                                ``scan_out[34:32]``
35       the top's fabric registers    ``hclk`` ``scan_in[35]``,
                                                ``scan_out[35]``
======== ============================= ======== ========================

``scan_en`` is launched by a rising edge of ``clk`` within its 100 ps
budget. After a change in either direction, the next rising edge of each
clock must come at least 10 ns later, so the chains shift only at the
10 ns shift period, and a capture at the functional period needs both clocks
stopped for 10 ns after ``scan_en`` falls and again after it rises. The
rule in full is in the interface note, section Scan enable.

Supplies and IR drop
--------------------

The 3% static drop allowed at TT is split between the levels, 1% for the
slice grid and 2% for the top grid. At the top each slice draws the power of
its own sign-off run through its M6 supply pins. Sign-off's drop analysis
of the top feeds the M9 straps at the points in
``signoff/sabugal_tag_power.toml``, which model the chip's bumps.

====== ===== ============================== ================================
rail   bumps across (um)                    up (um)
====== ===== ============================== ================================
VDD    80    9.16 + 42k, k = 0 to 15        34.19, 84.19, 134.19, 184.19,
                                            234.19
VSS    75    24.16 + 42k, k = 0 to 14       same rows
====== ===== ============================== ================================

Each bump is fed at three points on its strap, 6 um apart up and down. The
model asks for a bump every 43.2 um, which the 6 um strap pitch rounds to
every seventh strap, 42 um. A chip bump map sparser than this has to be
analysed again.

SRAM figures that are estimates
-------------------------------

Each slice holds one ``fakeram_256x64`` (16.72 x 42 um) and one
``fakeram_256x128`` (16.72 x 84 um). These are the kit's generated
stand-ins, not compiled memories, and their figures are estimates.

- Their timing views are typical only. The flow and the flat timing derate
  them by 10% at every corner, where the other cells take 5%.
- Their power is set, not computed, at 4 mW a 256x64 and 6 mW a 256x128.
  These values are part of each slice's power and therefore of both levels'
  IR drop.

Revisions
---------

The final revision is built into the base's outline, pins and slice
placement, with the same clock targets. Its slice is a fresh build of the
patched RTL in the base slice's floorplan. Its top is a fresh build too,
not an ECO on the base top, because the top's netlist changes as well (the
revision field of the identification register reads 2) and the slices'
timing views change with their logic. The same floorplan scripts give the
same outline, pins and slice placement, which the sign-off configuration's
``[frozen]`` table and the comparison script hold. ``scripts/compare_revisions.tcl``
holds the two revisions' databases to identical die and core areas, pins
(names, shapes, layers and order along each edge) and, at the top, slice
placement, and holds each revision's flat insertion and skew to 600 ps and
100 ps.

Open items
----------

The sign-off verdict of each level and revision, and every measured
figure, are in the README, table Targets and results, with the run that
gave it; these notes quote none. Flat timing over both levels, which each
level's sign-off does not judge, misses its insertion and skew limits in
both revisions and shows setup and hold misses of a few tens of
picoseconds. Integration must not rely on the 600 ps insertion or the
100 ps skew until that item is closed.

The slice's timing views give the setup and hold at its inputs without
the 5% OCV derate and for ideal input slew. The top's timing, and any
timing of the block that uses these views, is therefore up to about 50 ps
more generous on paths into a slice than flat timing of the netlists
(runs/top-eco-rounds.rst). Paths that end in a slice should be judged
flat.

**Open items are listed in the README, section Status.**
