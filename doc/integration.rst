Sabugal-TAG integration notes
=============================

These notes are for the chip team that places Sabugal-TAG next to its HBM
controllers, the home agents and the mesh stop. The ports and registers are
given in the interface note, and the budgets in the specification.

Placement and pins
------------------

The block is a rectangle of 656.1 x 260.28 um. Its tag ports lie on the long
south edge under each slice column, on M5 for the slices of row 0 and on M7
for row 1, so the HBM controllers of one quarter stack abut it there. The
home-agent and backing-memory ports are on the north edge, and AHB-Lite, the
interrupt, clocks, resets and scan on the west edge. Signals of the block use
M1 to M7. The power grid reaches M9.

Clocks and resets
-----------------

- ``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to each
  other. Insertion delay inside the block is at most 600 ps to every flop and
  SRAM, with at most 100 ps of skew, so that the single-cycle paths to the
  HBM controllers and the mesh stop can be balanced to it.
- ``rst_n`` and ``hresetn`` may be asserted asynchronously. Each is released
  through a synchronizer, so the block leaves reset at the third rising edge
  of its clock after the reset rises.
- In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. There
  are 36 chains: 32 through the slices and 4 through the top.

Bring-up sequence
-----------------

After ``rst_n`` each slice clears its SRAMs and then refuses lookups until
software has initialized its tags, because the HBM holds random words at
power-up and may name lines whose FILLs were lost after a reset.

1. Wait for STATUS[0] (0x018) to read 1.
2. For each slice, write INIT_FIRST and INIT_LAST with the set range in use
   (the whole range is 0 to 0xFFFFF, about 1.8 ms at 1 GHz), then write 1 to
   CTRL[1].
3. Poll the slice's STATUS until bit 0 (ready) reads 1.
4. Set SCRUB_INTERVAL if 64 cycles is not wanted, and set CTRL[0] to start
   the scrub walker.
5. Set CAUSE_MASK as required and enable ``ras_irq`` at the interrupt
   controller.

Dirty lines held in the cache do not survive ``rst_n``. ``hresetn`` alone
leaves the cache running.

Rules for the neighbours
------------------------

- The HBM controller reserves a write slot for each tag read it accepts, and
  frees it on the matching ``tag_wr_valid`` or ``tag_wr_release``. It never
  refuses a tag write and never stalls a tag return.
- The home agent and the backing memory must order each data access to a
  (slice, set, way) behind the FILL, REFETCH and WRITEBACK requests already
  accepted on ``bm_req`` for that way. A hit can be reported while the way's
  FILL is still in flight in the backing memory.
- A NO_WAY response means that the access is to be served uncached.

Hand-off views
--------------

For each level and revision the build gives GDS, LEF, Liberty at the slow,
typical and fast corners, the netlist, SPEF and the SDC of each mode. In this
revision of the repository only the placed databases and the slice's
abstracts from placement are built; the routed views are not yet made.
