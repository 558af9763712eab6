Sabugal-TAG interface
=====================

Sabugal-TAG has two kinds of ports. The home-agent, backing-memory and AHB-Lite
ports face the rest of the processor, and the HBM tag ports face the HBM
controllers of one quarter stack. This note gives everything that can be seen
at those ports and in the registers, at the top (``sabugal_tag``) and at the
slice partition (``tag_slice``). Every rule here is checked by the testbench.

All handshakes are valid/ready. A transfer happens on a rising edge of its
clock where both are 1. A source that raises valid holds it and its payload
until the transfer. Ready may depend on anything, including valid.

Encodings
---------

A line address is 46 bits.

========= ======== ===========================================
bits      field    use
========= ======== ===========================================
45:23     tag      compared with the way's stored tag
22:3      set      indexes the tag block (1,048,576 sets a slice)
2:0       slice    steers the lookup to ``u_slice0`` .. ``u_slice7``
========= ======== ===========================================

The region of a set is ``set[19:9]`` (2,048 regions of 512 sets).

A tag block is one 256-bit burst. Way ``w`` occupies bits ``32*w+31 .. 32*w``.
Each way is a (32,26) extended Hamming codeword.

======= ============ ===========================================================
bits    field        meaning
======= ============ ===========================================================
22:0    tag          line tag
23      valid        the way holds a line
24      dirty        the line is newer than the backing memory
25      plru         tree bit ``w`` of the set's pseudo-LRU tree (way 7: always 0)
31:26   check        Hamming check bits, see below
======= ============ ===========================================================

The check bits are computed over the 26 data bits ``d[25:0]`` placed in a
31-bit Hamming word ``h[1..31]``, where positions that are powers of two hold
the parity bits ``p0..p4`` and the data bits fill the other positions in
ascending order (``d[0]`` at position 3, ``d[1]`` at 5, ``d[2]`` at 6, and so
on). Parity bit ``pk`` makes the XOR of every position whose index has bit
``k`` set equal to zero. Bit 26 of the way is ``p0``, bit 30 is ``p4``, and
bit 31 is the overall parity, which makes the XOR of all 32 bits zero. The
all-zero word is a valid codeword and decodes as an empty way.

Decoding a way gives one of three results.

============== =============================================================
result         condition
============== =============================================================
clean          syndrome zero and overall parity even
corrected      overall parity odd (one bit flipped, the syndrome names it, or
               zero for the overall parity bit itself)
uncorrectable  syndrome non-zero with even overall parity, or a syndrome that
               names no position
============== =============================================================

The pseudo-LRU tree has seven nodes. Node 0 is the root, node 1 covers ways
0 to 3, node 2 ways 4 to 7, and nodes 3, 4, 5 and 6 cover the pairs (0,1),
(2,3), (4,5) and (6,7). A node bit of 0 points at its lower half. Node ``k``
is stored in the plru field of way ``k``. An access to way ``w`` sets every
node on the path to ``w`` so that it points at the other half. The victim
search starts at the root and follows each node's pointer, except that it
takes the other half when the pointed half has no candidate way.

Code values:

=================== ===== =================================================
field               value meaning
=================== ===== =================================================
``*_rsp_status``    0     OK
                    1     CORRECTED: a way of the block was corrected
                    2     UNCORRECTABLE: forced miss, the line is refetched
                    3     NO_WAY: miss with no allocation
``bm_req_op``,      0     FILL
``fill_op``         1     REFETCH
                    2     WRITEBACK
``evt_kind``,       0     uncorrectable way on a lookup (highest priority)
cause bit           1     uncorrectable way on a scrub read
                    2     retirement dropped (queue full)
                    3     lookup with no way (NO_WAY)
                    4     way retired
                    5     way corrected
                    6     scrub pass completed (lowest priority)
=================== ===== =================================================

Top ports
---------

Packed vectors carry the slice index ``s`` as their outer dimension, so slice
``s`` uses bits ``W*s+W-1 .. W*s`` of a vector of width ``8*W``.

HBM tag ports (south edge, ``clk``):

====================== ===== ====== ==========================================
port                   width dir    meaning
====================== ===== ====== ==========================================
``tag_rd_valid``       8     out    tag read request
``tag_rd_ready``       8     in     controller accepts the read
``tag_rd_set``         8x20  out    set to read
``tag_rd_id``          8x6   out    request id, returned with the data
``tag_wr_valid``       8     out    tag write, never refused
``tag_wr_set``         8x20  out    set to write
``tag_wr_data``        8x256 out    tag block to write
``tag_wr_release``     8     out    one-cycle pulse: a returned read ends
                                    without a write
``tag_rsp_valid``      8     in     read data returns, cannot be stalled
``tag_rsp_id``         8x6   in     id of the returned read
``tag_rsp_data``       8x256 in     tag block read
====================== ===== ====== ==========================================

Home-agent port ``x`` (0 and 1, north edge, ``clk``):

====================== ===== ====== ==========================================
port                   width dir    meaning
====================== ===== ====== ==========================================
``hax_req_valid``      1     in     lookup request
``hax_req_ready``      1     out    lookup accepted
``hax_req_write``      1     in     the access writes the line
``hax_req_addr``       46    in     line address
``hax_req_id``         8     in     request id, returned with the response
``hax_rsp_valid``      1     out    response
``hax_rsp_ready``      1     in     home agent accepts the response
``hax_rsp_id``         8     out    id of the lookup
``hax_rsp_hit``        1     out    the line is in the cache
``hax_rsp_way``        3     out    way that holds or will hold the line
``hax_rsp_status``     2     out    OK, CORRECTED, UNCORRECTABLE or NO_WAY
====================== ===== ====== ==========================================

Backing-memory port (north edge, ``clk``):

====================== ===== ====== ==========================================
port                   width dir    meaning
====================== ===== ====== ==========================================
``bm_req_valid``       1     out    request
``bm_req_ready``       1     in     backing memory accepts it
``bm_req_op``          2     out    FILL, REFETCH or WRITEBACK
``bm_req_addr``        46    out    line address
``bm_req_way``         3     out    cache way of the line
====================== ===== ====== ==========================================

AHB-Lite, interrupt, clocks, resets and scan (west edge):

====================== ===== ====== ==========================================
port                   width dir    meaning
====================== ===== ====== ==========================================
``ahb_hsel``           1     in     slave select (``hclk``)
``ahb_haddr``          12    in     byte address
``ahb_htrans``         2     in     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``         1     in     write
``ahb_hsize``          3     in     only 2 (32 bits) is accepted
``ahb_hburst``         3     in     ignored, every beat is decoded alone
``ahb_hprot``          4     in     ignored
``ahb_hwdata``         32    in     write data
``ahb_hready``         1     in     previous transfer has ended
``ahb_hreadyout``      1     out    this slave's transfer ends
``ahb_hresp``          1     out    0 OKAY, 1 ERROR
``ahb_hrdata``         32    out    read data
``ras_irq``            1     out    level interrupt (``hclk``)
``clk``                1     in     core clock, 1.0 GHz
``hclk``               1     in     fabric clock, 500 MHz, asynchronous to clk
``rst_n``              1     in     core reset, active low, asynchronous assert
``hresetn``            1     in     fabric reset, active low, asynchronous assert
``scan_en``            1     in     scan shift enable, 0 in functional mode
``scan_in``            36    in     scan chain inputs
``scan_out``           36    out    scan chain outputs
====================== ===== ====== ==========================================

Scan chains 0 to 31 run through the slices (chains ``4*s`` to ``4*s+3`` in
slice ``s``), chains 32 to 34 through the top's ``clk`` registers and chain 35
through its ``hclk`` registers. The RTL ties ``scan_out`` low. The chains are
stitched after placement.

Slice ports
-----------

The slice has the HBM tag ports of the top without the slice dimension
(``tag_rd_valid``, ``tag_rd_ready``, ``tag_rd_set[19:0]``, ``tag_rd_id[5:0]``,
``tag_wr_valid``, ``tag_wr_set[19:0]``, ``tag_wr_data[255:0]``,
``tag_wr_release``, ``tag_rsp_valid``, ``tag_rsp_id[5:0]``,
``tag_rsp_data[255:0]``) on its south edge, and these on its north edge, all
on ``clk``.

====================== ===== ====== ==========================================
port                   width dir    meaning
====================== ===== ====== ==========================================
``req_valid``          1     in     lookup
``req_ready``          1     out    lookup accepted
``req_write``          1     in     the access writes the line
``req_tag``            23    in     line tag
``req_set``            20    in     set
``req_port``           1     in     home-agent port that sent it
``req_id``             8     in     request id
``rsp_valid``          1     out    response
``rsp_ready``          1     in     response accepted
``rsp_port``           1     out    home-agent port of the lookup
``rsp_id``             8     out    request id
``rsp_hit``            1     out    hit
``rsp_way``            3     out    way
``rsp_status``         2     out    status
``fill_valid``         1     out    backing-memory record
``fill_ready``         1     in     the record was accepted on ``bm_req``
``fill_op``            2     out    FILL, REFETCH or WRITEBACK
``fill_tag``           23    out    line tag
``fill_set``           20    out    set
``fill_way``           3     out    way
``cfg_valid``          1     in     register access, one cycle
``cfg_write``          1     in     write
``cfg_addr``           4     in     register number
``cfg_wdata``          32    in     write data
``cfg_rvalid``         1     out    access done, one cycle
``cfg_rdata``          32    out    read data (0 for a write)
``evt_valid``          1     out    event, one cycle
``evt_kind``           3     out    event kind
``evt_set``            20    out    set (kinds 0 and 1)
``evt_way``            3     out    way (kinds 0 and 1)
``clk``                1     in     core clock
``rst_n``              1     in     synchronous reset from the top, active low
``scan_en``            1     in     scan shift enable
``scan_in``            4     in     scan chain inputs
``scan_out``           4     out    scan chain outputs
====================== ===== ====== ==========================================

``fill_ready`` is not an ordinary pipeline ready. The top raises it for one
cycle only once the record has been accepted on ``bm_req``, and the slice holds
``fill_valid`` and the record until then. Because the slice releases an entry
only after this handshake, a lookup that waits on that entry is decided after
the line's FILL or WRITEBACK has left the block. A record is on ``bm_req``
three cycles after ``fill_valid`` rises, at the earliest, and ``fill_ready``
comes one cycle after the acceptance, so a slice sends at most one record
every five cycles.

``cfg_valid`` comes at most once per access, and the next access waits for
``cfg_rvalid``, which comes 1 to 8 cycles later for every access, reads and
writes alike.

Scan enable
-----------

``scan_en`` is 0 in functional operation and 1 while the chains shift. It is
launched by a rising edge of ``clk``, as every ``clk`` input is, within the
port's input budget (100 ps at the top, 200 ps at the slice). The flow times
it as a path of ten ``clk`` cycles, with its hold on the launching edge, and
bounds its paths into ``hclk`` registers by 10 ns.

A change of ``scan_en`` in either direction must therefore stay stable from
its launching edge until the next rising edge of each clock, and that edge
must come at least this long after the launching edge:

==================== ============================ ===========================
change of scan_en    next rising edge             at least
==================== ============================ ===========================
0 to 1               ``clk``, first shift edge    10 cycles of 1.0 ns (10 ns)
1 to 0               ``clk``, first capture edge  10 cycles of 1.0 ns (10 ns)
either               ``hclk``                     10 ns
==================== ============================ ===========================

A change made while the clocks are stopped counts as launched one input
budget before it is made. At the shift period of 10 ns a change right after
a shift edge meets the rule, because the next edge comes one period later.
A capture at the functional period needs the clocks stopped for 10 ns after
``scan_en`` falls and again after it rises.

At the slice, ``scan_in`` and ``scan_out`` carry the same ten-cycle paths, so
its chains shift only at the shift period. At the top they are timed in one
cycle.

HBM tag interface rules
-----------------------

The HBM controller and the slice keep these rules. The testbench's HBM model
checks the slice's side and keeps the controller's.

- A read returns 60 cycles after acceptance at nominal latency. Returns may
  come out of order, matched by ``tag_rd_id``.
- A slice has at most one read of a set outstanding at a time, and never
  reuses an id before its data has returned.
- The controller reserves a write slot for every read it accepts. Each
  returned read ends in exactly one ``tag_wr_valid`` for that set or one
  ``tag_wr_release`` pulse, so the slots that the controller holds return to
  zero when the slice is idle. A write and a release come only after the data
  of their read has returned.
- A read accepted after a write to the same set returns the written data.
- ``tag_rsp_valid`` cannot be stalled, and ``tag_wr_valid`` is never refused.
- ``rst_n`` resets the tag interface at both ends. No return arrives for a
  read issued before the reset, and the controller drops its reservations.

Lookups
-------

A lookup enters at a home-agent port and is steered by ``addr[2:0]`` to its
slice. Each slice accepts at most one lookup per cycle, taking the two ports in
turn when both have one for it. After ``rst_n`` the first such tie at each
slice goes to port 0. Each lookup that a slice takes passes the turn to the
other port, whether or not that port had one waiting. A port holds a lookup
that its slice cannot take, and the lookups behind it, until the slice takes
it.

The slice reads the set's tag block, decodes the eight ways and decides.

- A way takes part if it is not retired in the way-disable map (including
  retirements still in the queue) and it decodes clean or corrected.
- A hit is a participating, valid way whose tag equals the request's. The
  response carries ``hit = 1``, that way, and status CORRECTED if any way of
  the block was corrected, else OK. A write hit sets the way's dirty bit.
- On a miss the victim is the lowest-numbered invalid participating way, else
  the pseudo-LRU choice among the participating ways. The victim receives the
  line as valid, with dirty set for a write (write-allocate), and the response
  carries ``hit = 0`` and the victim way. A valid, dirty victim first sends a
  WRITEBACK of its line. The line is then requested with FILL, or with
  REFETCH when the status is UNCORRECTABLE or the line was found in a retired
  way. A miss that is neither UNCORRECTABLE nor NO_WAY has status CORRECTED
  if any way of the block was corrected, else OK, also when the line was
  found in a retired way.
- A way that is not retired and decodes uncorrectable takes no part. If no
  participating way hits, the status is UNCORRECTABLE. A hit in another way
  still hits, with status OK or CORRECTED, since a line is held in one way
  only. In both cases the failing way is written back empty (tag, valid and
  dirty 0, with its new tree bit), an event of kind 0 (kind 1 on a scrub read)
  reports the set and the lowest-numbered failing way, and the retirement of
  every failing way is queued. The tree bit of an uncorrectable way counts as
  0 in the victim search.
- A way that is already retired is never hit and never allocated. If it
  decodes uncorrectable, nothing is reported and no retirement is queued, and
  it is written back empty. If it holds the requested line, the lookup misses;
  a dirty line there sends a WRITEBACK with that way, which precedes the
  lookup's REFETCH, and the way is written back empty. If several retired ways
  hold the line, the lowest-numbered one is used. A retired way that holds
  another line keeps it.
- If no way takes part as a victim, the status is NO_WAY, nothing is
  allocated, no FILL or REFETCH is sent and an event of kind 3 is raised. A
  dirty copy of the line in a retired way is still written back, and the
  NO_WAY response is then sent only after that WRITEBACK has been accepted on
  ``bm_req``, so the home agent's uncached access reads the written-back data.
  The home agent then serves the access uncached. The status is NO_WAY also
  when a way failed. The failing way is still reported and its retirement
  queued, as above.
- The access updates the tree so that it points away from the hit or victim
  way. The block is written back with every corrected way repaired, and with
  the new tree bits, whenever anything changed. Otherwise the slice pulses
  ``tag_wr_release``.

Records of one slice leave in the order their lookups were decided, the
WRITEBACKs of a lookup ahead of its FILL or REFETCH. The home agent and the
backing memory must order every data access to a (slice, set, way) behind the
records already accepted on ``bm_req`` for that way. A hit can therefore be
reported while its way's FILL is still in flight in the backing memory; the
FILL has already been accepted.

A slice's responses leave in the order they were decided, through one buffer
for both ports. A response held by one port's ``hax_rsp_ready`` therefore
delays that slice's later responses to the other port. When that port was
ready in the cycle before, the other port may already hold the slice's next
response, and then its own responses wait behind it until the held one is
taken.

Hit latency: a hit response leaves the north edge 7 cycles after its tag data
arrives at the south edge, when no other response competes for the port.

Scrub reads share the slice with lookups. With scrub enabled, a slice that
is offered a lookup every cycle loses at most one lookup slot at its input
and one at its tag read port every SCRUB_INTERVAL cycles (below about 33
cycles, two a round trip), and each scrub read holds an in-flight entry
for its round trip. The lookup is held at ``req_ready`` meanwhile and never
dropped.

Requests that meet
------------------

================================== ===========================================
case                               outcome
================================== ===========================================
two lookups to one set, from one   The later-accepted lookup waits until the
or both ports, in any cycles       earlier one's tag write or release has gone
                                   and its response and records have been
                                   accepted. It then reads the written block.
                                   Which of two lookups accepted in the same
                                   cycle by one slice goes first is decided by
                                   the port turn.
two lookups to one region, other   Independent, except for retirements (below).
sets
a lookup and the scrub walker on   The scrub read also takes an entry and the
one set                            same rule applies in acceptance order.
a retirement and an in-flight      Every lookup of the region decided in the
lookup of its region               cycle after the retirement is registered,
                                   or later, treats the way as retired. A
                                   retirement registered in cycle c (a failing
                                   return in cycle c-3, or a REGION_WAYS
                                   write) discards the first return of every
                                   lookup or scrub read of the region that was
                                   presented on ``tag_rd`` (accepted or not)
                                   by cycle c and returns in cycle c-2 or
                                   later. That read is issued again, and the
                                   discarded return ends in a release. A
                                   dropped retirement discards nothing.
                                   Initialization reads are never discarded.
a WRITEBACK and a FILL of one line The WRITEBACK is accepted on ``bm_req``
                                   first. A line maps to one set, and the
                                   lookup that fills it waits for the one that
                                   wrote it back.
a FILL and a later hit on the line The FILL is accepted on ``bm_req`` before
                                   the hit response is sent.
a NO_WAY response and its          The WRITEBACK is accepted on ``bm_req``
retired-way WRITEBACK              before the response is sent. The slice's
                                   younger responses wait behind it.
two retirements of one region      The second merges into the queued entry,
                                   even while that entry's map write is under
                                   way (the write is then repeated), and is
                                   never dropped.
two slices' records at ``bm_req``  Taken in turn. After a record of slice s
                                   is taken, the next one comes from the first
                                   slice with a record waiting in the order
                                   s+1 to 7, then 0 to s.
two slices' responses at one port  Taken in turn. Order between slices is free;
                                   one slice's responses keep their order.
an event on the cause register's   The event stays pending.
clearing cycle
an AHB access to a slice register  Completes with ERROR. ``ahb_hreadyout`` never
while ``rst_n`` is asserted        stays low for more than 62 ``hclk`` cycles.
an AHB access while ``hresetn`` is Not possible: the fabric is in reset.
asserted                           ``ahb_hreadyout`` is 1.
a register write and a lookup      A write takes effect at the slice before
                                   its AHB transfer ends. A decision or count
                                   update during the transfer can see the old
                                   or the new value, and every one after it
                                   sees the new value.
================================== ===========================================

Reset
-----

``rst_n`` alone. The slices and the top's core logic are idle and hold
``hax_req_ready``, ``hax_rsp_valid``, ``bm_req_valid``, ``tag_rd_valid``,
``tag_wr_valid`` and ``tag_wr_release`` at 0 from the first rising edge of
``clk`` after ``rst_n`` falls. Lookups, records and events in
flight are lost. After reset the way-disable map and the scrub counts are
cleared (256 cycles), and each slice accepts no lookup until software has
initialized its tags (register INIT), since the tags in HBM may hold lines
whose FILLs were lost. Dirty lines held in the cache do not survive this
reset. An AHB access to a slice register completes with ERROR while ``rst_n``
is asserted and until the reset has reached the fabric side, and the top's
own registers stay readable.

``hresetn`` alone. The core side keeps running with its configuration.
``ahb_hreadyout`` is 1 and ``ras_irq`` is 0. The cause register, mask and
error log are cleared. A slice access that the reset cut off is carried out
once and not answered. Events that occur during the reset are held pending on
the core side and set their cause bits after ``hresetn`` ends.

No port accepts a transfer while the logic behind it is in reset. Each reset
is released through a two-flop synchronizer, so the logic leaves reset at the
third rising edge of its clock after the reset pin rises. ``hax_req_ready``
rises after that edge, and the first AHB-Lite transfer served is one whose
address phase is sampled at that edge or later. A transfer sampled at the
first two edges completes OKAY with no effect, because the slave is still in
reset and must keep ``ahb_hreadyout`` at 1. Slice registers answer ERROR
until STATUS[0] is 1, about 16 ``clk`` and 3 ``hclk`` cycles after ``rst_n``
is released. The first access served after either reset ends is served
normally.

When several slices report an event of kind 0 or 1 in one cycle, the error
log keeps the lowest-numbered slice and sets overflow. A record that arrives
in the cycle the log is cleared becomes the new entry. A cleared log reads 0
in every field, and CAUSE_TOP reads 0 when no unmasked cause is pending.

Registers
---------

The AHB-Lite registers are 32 bits wide and are accessed by word. A transfer
with ``ahb_hsize`` other than 2, an unaligned address or an unmapped address
completes with ERROR, as does a slice access while the core side is in reset.
Top registers answer with no wait state. A slice register takes 7 to 12
``hclk`` wait states, and up to 13 in the first access after ``hresetn``. An
access that ``hresetn`` cut off is still carried out once at the slice, and the
first access after the reset waits for it, up to 12 wait states more.

Top registers (``hclk`` domain):

======= =============== ====== ================================================
address name            access fields
======= =============== ====== ================================================
0x000   ID              RO     [31:16] 0x5A7A, [15:8] revision (1 base,
                               2 final), [7:0] slices (8)
0x004   CAUSE           RW1C   [6:0] pending cause bits, by event kind
0x008   CAUSE_MASK      RW     [6:0] 1 masks the cause bit, reset 0
0x00C   CAUSE_TOP       RO     [31] an unmasked cause is pending, [2:0] its
                               highest-priority kind (lowest number)
0x010   ERRLOG          RW1C   [31] valid, [30] overflow, [26:24] slice,
                               [18:16] way; writing 1 to bit 31 clears the log
0x014   ERRLOG_SET      RO     [19:0] set of the logged event
0x018   STATUS          RO     [0] core side out of reset
0x400 + RW              slice  slice ``s`` register ``r`` at
64s+4r                         ``0x400 + 0x40*s + 4*r``, table below
======= =============== ====== ================================================

``ras_irq`` is 1 while any cause bit is pending and unmasked. A write of 1 to
a CAUSE bit clears it unless an event of that kind arrives in the same cycle,
in which case it stays pending. The error log captures the first event of
kind 0 or 1 (slice, set, way) while it is not valid; a later one sets the
overflow bit only.

Slice registers (``cfg_addr``):

=== ================== ====== =================================================
r   name               access fields
=== ================== ====== =================================================
0   CTRL               RW     [0] scrub enable (reset 0); [1] write 1 to start
                              tag initialization, reads 0
1   STATUS             RO     [0] ready (initialized, accepting lookups),
                              [1] initialization running, [2] SRAM clear
                              running, [13:8] live entries
2   INIT_FIRST         RW     [19:0] first set to initialize (reset 0)
3   INIT_LAST          RW     [19:0] last set to initialize (reset 0xFFFFF)
4   SCRUB_INTERVAL     RW     [15:0] cycles between scrub reads, reset 64,
                              0 reads as 1
5   SCRUB_SET          RO     [19:0] next set the walker reads (reset 0)
6   CORRECTED_COUNT    RO     [15:0] decided blocks with a corrected way,
                              saturating
7   UNCORR_COUNT       RO     [15:0] uncorrectable ways reported, saturating
8   RETIRE_DROP_COUNT  RO     [15:0] retirements dropped, saturating
9   REGION_SELECT      RW     [10:0] region for registers 10 and 11
                              (reset 0)
10  REGION_WAYS        RW     [7:0] retired ways of the region; a write
                              retires the ways set in the data, as a
                              retirement does, and completes once the
                              retirement is registered or dropped; a write
                              with no way set does nothing (no event); ways
                              are never re-enabled but by reset
11  REGION_COUNTS      RO     [15:0] the region's 2-bit correctable counts,
                              way ``w`` in bits ``2w+1:2w``
12  RETIRE_THRESHOLD   RW     final revision: [1:0] count that retires a way,
                              0 off; base revision: reads 0
13  reserved           RO     reads 0, as do 14 and 15
=== ================== ====== =================================================

Initialization. A write of 1 to CTRL[1] clears the ready bit, and the slice
reads and then writes every set from INIT_FIRST to INIT_LAST with the
all-zero block, which holds eight empty ways. Each read takes an in-flight
entry, as a lookup does, so the write-slot rule holds. Lookups are held off
until the last write has gone, then ready is set. A start with lookups in
flight is taken. Those lookups, and any that the slice accepts while its
``req_ready`` is still 1 in the cycle after the ready bit falls, finish under
the same-set rule in acceptance order with the initialization reads. Later
lookups wait for ready. A start while initialization or the SRAM clear is
running is ignored. If INIT_FIRST is above INIT_LAST, the range wraps past
0xFFFFF. Ready rises once the last write has gone and no entry is live.

Scrub. With CTRL[0] set and the slice ready, the walker reads the set at
SCRUB_SET once every SCRUB_INTERVAL cycles, whatever the lookup load, and then
moves to the next set, wrapping from 0xFFFFF to 0 with an event of kind 6. The
interval runs free, and a read not yet made when the next interval ends is
made once only. A due scrub read takes the slice's next free entry ahead of
lookups, and its tag read goes after replays and ahead of lookups. At most two
scrub reads are in flight, so an interval below about 33 cycles gives two
reads a round trip instead. A corrected way is written back repaired, raises
an event of kind 5 and increments its region's 2-bit count for that way
(saturating at 3). Only scrub reads add to the region counts, not lookups.
When the walker enters a region at a new pass, the region's counts are halved
with the first of its reads to be decided, before any increment of the pass. An uncorrectable way is handled as on a lookup, with event kind 1. A
block with nothing to repair ends in a release.

Retirement. A way is retired by an uncorrectable decode, a write to
REGION_WAYS, or (final revision) a count reaching RETIRE_THRESHOLD. The
retirement queue holds 8 regions and merges ways of one region. When it is
full, the retirement is dropped, counted in RETIRE_DROP_COUNT and reported as
an event of kind 2, and the lookup that found the failing way still misses.
Each retirement accepted into the queue, merged or new, raises an event of
kind 4. A retirement from a lookup goes ahead of a REGION_WAYS write in the
same cycle. A corrected way counts towards CORRECTED status, CORRECTED_COUNT
and events of kind 5 whether it is retired or not, and the scrub counts count
only ways that are not retired.

Events. A slice sends one event per cycle at most. Kinds raised in the same
cycle are held and sent in priority order, one per cycle; a repeat of a kind
that is already held is merged. The set and way of kinds 0 and 1 are those of
the first such event since that kind was last sent.

An event at a slice's ``evt_valid`` sets its CAUSE bit, and ``ras_irq`` when
its kind is unmasked, within 11 ns (6 ``hclk`` cycles) if no word is crossing
to ``hclk``, and within 28 ns (14 ``hclk`` cycles) if a word is already in
flight. An event of kind 0 or 1 updates the error log in the same cycle.
Events that arrive meanwhile, from any slice, merge into the next word, so
28 ns holds for every event outside resets.

Predictive retirement (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With RETIRE_THRESHOLD at 1 to 3, a way crosses when a scrub read corrects it
and its count, once incremented, is at the threshold or above. The walker
then works as follows.

- It makes no more scrub reads, and SCRUB_SET stands still until the walk
  ends.
- It retires the way as a retirement from a lookup does. The retirement is
  queued and raises an event of kind 4, a lookup of the region decided in the
  cycle after its registration or later treats the way as retired, and reads
  of the region in flight are read again.
- Once the retirement is registered and no scrub read is in flight, it reads
  every set of the region in order, one every SCRUB_INTERVAL cycles with at
  most two in flight, as the scrub reads did.
- It then goes on with the pass at SCRUB_SET.

A walk read is handled as a scrub read (repairs, events of kinds 1 and 5,
CORRECTED_COUNT and UNCORR_COUNT) but is not counted, and it empties the
walked way, keeping the way's tree bit. A dirty line there is first sent as a
WRITEBACK with the walked way. A clean line is emptied without a record. A
walked way that holds no valid line is left as it is. Ways that cross in one
read are walked one after the other, each over the whole region. The walker
reads the first set of a region only when no scrub read is in flight.

================================== ===========================================
case                               outcome
================================== ===========================================
a lookup and a walk read of one    Ordered by the same-set rule in acceptance
set                                order. A lookup decided first that finds
                                   its line in the walked way misses, writes a
                                   dirty line back ahead of its REFETCH and
                                   empties the way, so the walk read finds it
                                   empty. Each dirty line of the way is
                                   written back once.
a FILL or REFETCH of a line that   The walk's WRITEBACK is accepted on
the walk writes back               ``bm_req`` first, since the lookup waits
                                   for the walk read's entry to be released.
a RETIRE_THRESHOLD write in        Acts at the count updates after the
mid-pass                           write's AHB transfer ends. A count already
                                   at or above the new threshold crosses at
                                   the way's next correction. Writing 0 stops
                                   new crossings, and a walk already started
                                   runs to its end.
the walked way is the region's     The walk runs as usual, and lookups of the
last                               region end in NO_WAY as in the base.
a full retirement queue            The retirement is dropped, counted in
                                   RETIRE_DROP_COUNT and reported as an event
                                   of kind 2. No walk starts, and scrub reads
                                   go on. The count stays at or above the
                                   threshold, so the way's next correction
                                   tries again.
``rst_n`` in mid-walk              The walk ends with the rest of the slice's
                                   state. The map and counts are cleared, and
                                   RETIRE_THRESHOLD reads 0.
``hresetn`` alone in mid-walk      The walk goes on, and RETIRE_THRESHOLD
                                   keeps its value.
CTRL[0] cleared or an              The walk pauses with the walker and goes on
initialization started in mid-walk at its next set once scrub runs again. The
                                   retirement is registered meanwhile.
================================== ===========================================
