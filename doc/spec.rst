Sabugal-TAG specification
=========================

Sabugal-TAG keeps the tags of one quarter of an HBM3E stack's memory-side
cache. The processor has four stacks and sixteen such blocks. Each block has
eight identical slices, one per pseudo-channel, and one top. A slice reads a
set's 256-bit tag block from HBM, corrects it, decides hit or victim, and
writes it back. The top steers lookups from two home-agent ports to the
slices, merges their responses, arbitrates fills, refetches and write-backs
onto one backing-memory port, and exposes RAS state over AHB-Lite.

Ports, encodings, registers and the outcome of requests that meet are given in
the interface note (doc/interface.rst). This note gives the design behind
them, its sizes and its budgets.

The kit is ASAP7. Timing is signed off at the slow corner (SS, 0.63 V, 100 C)
with 5% on-chip variation, and hold at SS and FF.

Levels and clocks
-----------------

========= =============== ============================ ============= ============= ===============
level     module          instances                    planned cells synthesized   sign-off
========= =============== ============================ ============= ============= ===============
partition ``tag_slice``   ``u_slice0`` .. ``u_slice7`` 24,000 each   41,353 each   ``tag_slice``
top       ``sabugal_tag``                              14,000 own    11,839 own    ``sabugal_tag``
========= =============== ============================ ============= ============= ===============

The slice came out 72% above the plan's estimate (see Sizes), so the outline
was enlarged. The corrected estimate is 41,000 cells a slice at
``IFT_DEPTH`` 40.

The slice is hardened once and placed eight times, all in orientation R0.

======== ======== =============================== ===============================
clock    port     period                          reaches
======== ======== =============================== ===============================
core     ``clk``  1.0 ns (func), 10 ns (shift)    slices and the top's core logic
fabric   ``hclk`` 2.0 ns (func), 10 ns (shift)    AHB-Lite side of the top
======== ======== =============================== ===============================

``clk`` is the HBM3E command clock at 8 Gb/s, halved. ``hclk`` is the fabric
clock and is asynchronous to ``clk``. The modes are ``func`` and ``shift``; in
``shift`` the scan enable is 1 and both clocks run at 100 MHz.

Resets. ``rst_n`` and ``hresetn`` are asserted asynchronously and released
through a two-flop synchronizer in the top, one per domain. Each slice
receives the synchronized core reset at its ``rst_n`` pin and releases it
through a synchronizer of its own, because one flop in the top cannot reach
eight slices and their 41,000 cells within one cycle. Assertion stays
immediate, so every level's outputs fall at the first edge of a reset, and a
slice leaves reset two cycles after the top's core logic. The synchronizers
are the only flops with an asynchronous reset, because the kit's scan flops
have none. Every other control register is reset synchronously, and datapath
registers carry no reset. What a reset of one domain
alone does is stated in the interface note, section Reset.

Slice
-----

Pipeline
~~~~~~~~

A lookup passes these stages. Registers at the slice's pins are marked as
boundary registers, so every path that leaves a partition starts or ends at
a flop next to its pin.

===== ========================================================================
stage work
===== ========================================================================
Q0    ``req_*`` boundary register
Q1    same-set check against the in-flight table, free-entry pick, entry valid
      bit and set written, way-disable map read (word ``region[10:3]``)
Q2    map bits written into the entry, ORed with every matching retirement
      still queued; ``tag_rd_*`` boundary register
T0    ``tag_rsp_*`` boundary register (256 bits and id)
T1    eight SEC-DED decoders, entry read by id
T2    eight tag compares, retired mask (entry bits, retirement queue,
      retirement being registered), uncorrectable ways excluded, hit select,
      invalid-first then tree pseudo-LRU victim, status
T3    new tag, state and tree bits, eight encoders, retirement registered,
      response, record and write-back fields
T4    ``tag_wr_*``, ``tag_wr_release``, ``rsp_*`` and ``fill_*`` boundary
      registers; the entry keeps only its compact results
===== ========================================================================

The units are ``slice_req_in`` (Q0), ``inflight_table`` (the entries, the
same-set check and the wake-up), ``tag_issue`` (read arbitration: replays,
then scrub reads, then lookups and initialization reads), ``tag_decode``
(eight ``secded_dec32``), ``tag_decide`` (``plru_tree8``, masks, victim),
``tag_update`` (eight ``secded_enc32``), ``retire_queue``, ``way_map`` (with
the wrapper ``sram_256x64``), ``scrub_walker`` with ``scrub_state`` (wrapper
``sram_256x128``), ``slice_out`` and ``slice_cfg``.

In-flight table
~~~~~~~~~~~~~~~

Each lookup, scrub read and initialization read holds one entry from Q1 until
it is released. The entry holds the request (tag, set, port, id, write flag),
the way-disable bits of its region, its state, and after T3 its compact
results (hit, way, status, victim tag and which records are still to send).
The 256-bit block is never stored, because the tag write is never refused.

An entry is released when its tag write or release pulse has left the slice,
its response has been accepted, and every record has been accepted on
``bm_req``. The tag read id is the entry number.

Same-set rule. A lookup to a set that has a live entry waits for the youngest
older entry of that set, and is issued when that entry is released. The
youngest entry of each set carries a tail bit. At Q1 a new entry looks for a
live tail entry of its set, waits on it if found, and takes over the tail bit.
The entry's valid bit and set are written at Q1, so a lookup one cycle behind
sees it. A lookup whose tail entry is released in the same cycle does not wait.
Scrub and initialization reads follow the same rule.

This gives one outstanding read per set, and a lookup that waits reads the
block written by the one before it. It also orders records of one line: a line
maps to one set, so the lookup that fills a line waits until the one that
wrote the line back has had its WRITEBACK accepted. Records of different sets
can therefore leave in the order their lookups were decided.

Decision
~~~~~~~~

The decision at T2 is given in the interface note, section Lookups. These
points are design choices behind it.

- A hit in a good way stands even when another way is uncorrectable. A line
  is held in one way at most, so the failing way cannot hold the requested
  line if a good way does. Forcing a miss there would refetch stale data from
  DDR over a dirty line.
- An uncorrectable way that is already retired is ignored. A way with a
  permanent fault therefore stops raising events and retirements once it is
  retired, and lookups to its set hit in the other ways.
- The failing or retired way is written back empty, carrying its tree bit, so
  no later eviction can send a WRITEBACK built from corrupted bits.
- A lookup that finds its line in a retired way misses. A dirty line there is
  written back from that way ahead of the REFETCH.

Retirement and replay
~~~~~~~~~~~~~~~~~~~~~

A retirement is registered at T3 as a region and a way mask in the retirement
queue (8 regions, merging ways of one region). The map SRAM has one port and
no bit mask, so each queue entry performs a read-modify-write of its map word,
taking the port ahead of Q1, and leaves the queue only once its write has
landed. Until then every map read at Q2 ORs in the matching queue entries.

In the registering cycle every live entry of the region, including the one at
Q2, ORs the mask into its stored map bits, so the bits that T2 reads from the
entry are complete and T2 needs no look into the queue. An entry of the region
whose read is in flight, or whose data is in T0 to T2 in that cycle, is
marked for replay. Its return is discarded with a release pulse and its read
is issued again ahead of new lookups. We chose the replay over a bypass from
T3 into T2 because the bypass would put a region compare and the mask into
the victim logic, the longest path of the slice. A lookup deciding in the
cycle after a retirement is registered, or later, therefore treats the way as
retired. Initialization reads are never discarded, since they write zeros
whatever they read.

When the queue is full the retirement is dropped and counted, an event of
kind 2 is raised, and the lookup still misses. The way is then retired by the
next lookup or scrub read that finds it failing.

Scrub and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

The scrub walker reads one set every ``SCRUB_INTERVAL`` cycles (64 at
reset), whatever the lookup load, so that a pass always completes and
correctable errors do not stay in the tags.

- The interval runs free. When it ends, one read is owed from the next
  cycle, and a read still owed at the end of the next interval is not owed
  twice. This holds also when the read before it is taken in the interval's
  last cycle, so the new read goes ahead of a waiting lookup two cycles
  after that take at the earliest.
- An owed read takes the next free in-flight entry ahead of the lookup
  waiting at Q1, from the cycle after it became owed. The map word of the
  Q1 candidate is read a cycle ahead, so the lookup already requested for
  that cycle keeps its slot.
- At the tag read port, replays go first, then scrub reads, then lookups
  and initialization reads. Replays stay ahead because a replayed read has
  already waited one round trip, and there are never more replays than
  reads in flight at a retirement. They delay a scrub read by a few cycles
  at most, while fresh lookups alone could hold it off for good.
- At most two scrub reads are in flight. Below about 33 cycles the
  interval is therefore not met, and the walker makes two reads in each
  round trip of about 65 cycles.

Each scrub read thus costs a saturated slice one Q1 slot, at most one tag
read slot, and one in-flight entry for its round trip. At the default
interval the entry is what counts, and the workload run loses 2.4% of its
lookups at ``IFT_DEPTH`` 40 (see Sizes). Lookups held meanwhile wait in Q0
behind ``req_ready``, as at a full table, and are never lost. A scrub read
takes an entry, so the same-set rule covers a lookup and a scrub of one set.
Corrected ways are written back repaired and counted in the scrub state
SRAM, 2-bit saturating counts per region and way (word ``region[10:3]``,
16 bits a region). When a new pass first reaches a region, its counts are
halved. A block with nothing to repair ends in a release pulse. A full pass
covers 1,048,576 sets, which takes 67 ms at the default interval under any
load.

After ``rst_n`` both SRAMs are cleared (256 cycles) and the slice accepts no
lookup until software has run an initialization over the set range in use.
Initialization reads every set of the range and writes the all-zero block. The
read is only there to keep the controller's write-slot rule: every write has a
reservation. At about 0.6 sets a cycle (the in-flight limit below), a full
slice takes 1.8 ms. The HBM contents are random at power-up (31 of 64 random
words are uncorrectable under the (32,26) code), and after an ``rst_n`` in
mid-traffic the tags may name lines whose FILLs were lost, so lookups before
initialization would retire good ways and hit lines that were never fetched.

Events
~~~~~~

Each slice sends at most one event a cycle. Kinds raised together are held as
pending bits and sent in priority order. The top collects the events of all
slices as pending bits in the core domain, with the first uncorrectable event's
slice, set and way, and moves them to the ``hclk`` domain with a four-phase
request and acknowledge handshake. The data is held stable while the request
crosses, so it is a qualified crossing behind the request's synchronizer.
The acknowledge has no reset and falls when the request falls, so an
``hresetn`` alone neither repeats nor loses a word, and a word raised during
that reset is delivered after it. An ``rst_n`` drops the request, and a word
in flight may then be lost with the rest of the core side's state.

The bound on the time from a slice's event to its cause bit (interface note,
section Registers) is derived as follows. The event passes three ``clk``
registers (the top's event register, the collector and the request), the
request's crossing into the ``hclk`` word register, and the cause register.
A handshake level reaches the register that acts on it within three cycles of
the receiving clock, which are up to one cycle of phase to the first
synchronizer stage, one to the second and one to the register. With no word
in flight this gives 3 x 1 + 3 x 2 + 2 = 11 ns. A word already in flight was
loaded at the latest when the event reached the collector, 2 ns after the
event, and its four phases end at most 2 x (6 + 3) = 18 ns later in the next
load, which gives 2 + 18 + 8 = 28 ns. Events of every slice that arrive
meanwhile merge into the collector's pending bits, so no second word waits.

Top
---

==================== ==========================================================
unit                 work
==================== ==========================================================
``ha_ingress``       per port: boundary register, slice decode on
                     ``addr[2:0]``, round-robin between the ports at each slice
``ha_egress``        per port: round-robin over the slices whose responses
                     carry that port, two register stages
``response_order``   per slice: the ports of its granted responses, oldest
                     first, so that each port offers a response only when it
                     is its slice's oldest
``bm_arbiter``       per slice: holding register and north-band stage, then
                     round-robin over the stages into the port register;
                     ``fill_ready`` is returned after ``bm_req`` accepts
``ahb_regs``         AHB-Lite slave and the top registers
``ras_cause``        cause register, mask, error log, ``ras_irq``
``cfg_bridge``       slice register accesses from ``hclk`` to ``clk`` and back
``event_sync``       slice events to the ``hclk`` domain
``reset_sync``       reset synchronizers
``sync_2ff``         two-flop synchronizer wrapper
``clock_gate``       clock gate wrapper (ICGx1)
``req_arbiter``      per slice: the turn between the two ports and the
                     register stage towards the slice
``skid_buffer``      two-entry register stage with a registered ready
``rr_arbiter``       round-robin arbiter
==================== ==========================================================

A lookup takes two cycles from a home-agent pin to the slice's pins: the port
boundary register and the per-slice stage. Each slice's responses pass one
buffer shared by both ports, so its ``rsp_ready`` comes from a flop. Nineteen
clock gates cover registers that load rarely: the backing-memory holding
register and stage of each slice, the error log, and the bridge's hold
registers.

The request and response registers sit in the north band over the slice
columns, so that only short horizontal buses cross the band. The tag ports of
the top connect straight to the slices' tag pins. Slice ``s`` is placed in
column ``s mod 4`` counted from the west and in row ``s div 4``, row 0 south.

Backing-memory path. A slice has one record out at a time, because
``fill_ready`` waits until ``bm_req`` has accepted the record. Each record
passes three registers in the top, named here as the flow finds them under
``u_bm_arbiter``.

================================= ====================== ==========================================
register                          placed                 holds
================================= ====================== ==========================================
``gen_hold[s].record_reg``        by slice ``s``'s fill  the slice's record, until ``fill_ready``
                                  pins: row channel for
                                  row 0, north band for
                                  row 1
``hold_busy_reg[s]``              as above               a record out, not yet accepted
``hold_new_reg[s]``               as above               a record captured at the last edge
``gen_stage[s].stage_record_reg`` north band, by         copy of the holding register
                                  ``bm_req``
``stage_new_reg[s]``              north band             a record arrived at the last edge
``stage_wait_reg[s]``             north band             a record not yet taken by the arbiter
``u_output`` (``skid_buffer``)    north band             the port register
``fill_ready_reg``                north band             ``fill_ready``, a cycle after acceptance
================================= ====================== ==========================================

Only wire and repeaters lie between the holding registers and the stage,
except the reset gate in front of ``stage_new_reg``. The record drives the
stage's data pins, and ``hold_new_reg`` drives the stage's clock gate enable
and ``stage_new_reg``. The stage is always free when a record arrives, since
its slice's previous record has been accepted by then, so nothing returns
from the stage to the holding register. The arbiter and the 51-bit select work only
between north-band registers. On the way back, ``fill_ready_reg`` drives the
slice's pin and one gate in front of ``hold_busy_reg``.

A record is on ``bm_req`` three cycles after the slice raises
``fill_valid``, and ``fill_ready`` comes one cycle after the acceptance. One
slice therefore sends at most one record every five cycles, and the port
carries one request a cycle only while five or more slices have records
waiting. The stage costs one cycle of this loop, and its effect on the
lookup rate is given under Sizes.

Clock-domain crossings are the configuration bridge, the event transfer and
the reset synchronizers. Each handshake signal crosses through ``sync_2ff``.
The bridge uses toggles. Both are cleared while the core side is down, and
the core side reports that it is up 16 ``clk`` cycles after its reset ends,
so the fabric side has cleared its request before the link runs again. A
fabric reset leaves both toggles as they are, because clearing the request
would itself be a toggle that the core side could take for a new access. An
access cut off by that reset is carried out once and its answer is ignored.
The fabric side launches the first access as soon as it leaves reset, and the
core side starts it once the fabric side has been up 8 ``hclk`` cycles. An access that the core side never answers ends with ERROR
after 60 waiting cycles.
Each crossing path is bounded by a maximum delay of one ``clk`` period, with
the hold check removed, because the data is held stable for at least two
cycles of the receiving clock before it is sampled.

Sizes
-----

In-flight depth. An entry lives from Q1 until its release. A lookup is issued
in the cycle after Q1, the HBM returns it 60 cycles later, and T0 to T4 take
five more cycles. A hit is released when its response is accepted, about 67
cycles after Q1, and a miss when its FILL has been accepted on ``bm_req``,
about three cycles later. With 80% hits the mean is about 68 cycles, so

.. math::

   \text{lookups per cycle} = \frac{\text{IFT\_DEPTH}}{68}

Half a lookup a cycle needs 34 entries. The scrub floor takes about one
more, since each scrub read holds its entry for a round trip of about one
default interval. The plan set 36 as the least depth and 48 as the most.

=========== ================= ==================== ====================
IFT_DEPTH   cells (synthesis) lookups per us,      lookups per us,
                              scrub floor off      scrub floor on
=========== ================= ==================== ====================
32          33,834            not run              427.8
36          36,457            495.2                484.7
38          38,424            not run              507.2
40          39,428            547.3                534.3
44          42,327            not run              not run
=========== ================= ==================== ====================

The cell counts are from a hierarchical Yosys mapping to the kit's RVT cells
at SS, and the rates from the testbench's workload run against the 500
target on copies of the RTL with ``IFT_DEPTH`` set, with the backing-memory
stage in place (run slice-units). Before the stage was added the rates with
the floor off were 505.5 and 559. The sign-off bench run at depth 40
(``signoff run signoff/sabugal_tag.toml --only lock,design,bench`` with the
slice RTL) gives the same 534.3. Each entry costs about 700 cells: 115 bits
of state, a hold multiplexer in front of every flop (the kit has no enable
flop), the same-set and region comparators, and its share of the read
multiplexers. With the floor on, depth 36 misses the throughput target by 3%
and depth 38 meets it with 1.4% of margin, which a shorter scrub interval or
a small change in the workload's mix would take. We set ``IFT_DEPTH`` to 40,
which keeps 6.9% for 1,004 cells more than depth 38. No depth in the range
comes near 24,000 cells, so the planned size is corrected to 41,000 cells a
slice (41,353 in the flow's synthesis with scan flops and the kit's dont-use
list).

Margin for the final revision. The final revision's walk over a region
takes the scrub floor's slot: the walker reads one set of the region every
``SCRUB_INTERVAL`` cycles in place of its scrub read, so its read and entry
cost is the one measured above with the floor on (534.3 lookups per us, 6.9%
over the target). Its write-backs use the slice's record loop, which carries
at most one record every five cycles (0.2 a cycle, see Top). The saturated
workload puts about 0.534 x 0.2 x 1.5 = 0.16 records a cycle on it, and a
walk with every line of the way dirty adds 512 records in 32,768 cycles, or
0.016 a cycle. That leaves the loop 12% of its capacity by this estimate.
The bench on the patched tree measured less margin: a slice walking a region
whose walked way is dirty in every set accepted 514.2 to 528.8 lookups per
us over four seeds, against 531.7 to 536.7 for a slice that only scrubs
(run final-bench-1). That is about 3% lower and still above 500. The walk's
write-backs are the likely cause, since records and the entries holding them
wait longer on the loop.

Throughput bounds. The two home-agent ports carry at most two lookups a cycle.
The backing-memory port carries one request a cycle, and each miss needs one
request plus one per dirty victim, so the block is bound by
``misses x (1 + dirty share) <= 1`` request a cycle. One slice sends at most
one record every five cycles (see Top), so each slice is also bound by
``slice misses x (1 + dirty share) <= 0.2`` records a cycle.

Hit latency. The tag data arrives at the south pins in cycle 0, is in the T0
register in cycle 1, leaves the slice's T4 register in cycle 5 and passes two
top stages, so a hit response leaves the north pins in cycle 7 against the
limit of 9.

Cells by unit
~~~~~~~~~~~~~

We split the slice's cells by unit with ``scripts/slice_units.py``, which
maps the RTL hierarchically to the kit's RVT cells at SS in Yosys and counts
each unit with its submodules (run slice-units, ``IFT_DEPTH`` 40).

===================== ======== ========
unit                     cells    flops
===================== ======== ========
``inflight_table``      21,898    4,627
``slice_out``            4,755      612
``tag_decode``           3,413      549
``tag_decide``           1,778      296
``tag_issue``            1,394       27
``scrub_state``          1,214      191
``retire_queue``         1,155      168
``slice_cfg``            1,052      206
``tag_update``           1,015      278
other units              1,592      334
total                   39,266    7,288
===================== ======== ========

The other units are ``slice_req_in``, ``way_map``, ``slice_events``,
``scrub_walker``, ``reset_sync`` and the glue in ``tag_slice``. The flops
match the flow's synthesis of slice-synth-1 (7,280 of 40,713 cells). That
synthesis maps for speed and buffers high-fanout nets, so its total is 3.7%
higher. The in-flight table takes 56% of the cells and grows by about 700
cells an entry, so the depth sets the slice's size.

Floorplan
---------

=================== ============================================================
item                plan
=================== ============================================================
slice outline       149.04 x 110.16 um (the plan's 120 x 89 um, enlarged)
slice SRAMs         256x128 (16.72 x 84 um) at the east edge, R0, pins west;
                    256x64 (16.72 x 42 um) at the north-west corner, MY, pins
                    east; both flush with the core edge, blockages over rows
                    under 14 um beside them
die                 656.1 x 268.38 um (2.44:1): west band 20 um, north band
                    24 um, channels 12 um, south band 12 um for the tag
                    port buffers, east margin 4 um
slice placement     two rows of four, all R0
slice pins          tag pins south on M5 in way order, all others north on M5
top pins            tag pins south below each column, M5 for row 0 and M7 for
                    row 1; home agents and backing memory north; AHB-Lite,
                    interrupt, clocks, resets and scan west
routing             slices M1 to M6; top to M7
power               slice M1/M2 rails, M5 and M6 straps, pins on M6; top adds
                    M7, M8 and M9
=================== ============================================================

Slice outline. The plan sized the slice for 24,000 cells at about 0.17 um2
each, 8,200 um2 of core at 50% utilization plus 2,400 um2 for the SRAMs and
their keep-outs, which gave 120 x 89 um. The first synthesis gave 41,353
cells. With scan flops they take 6,120 um2, and the clock tree and repairs
add about 12%, so 6,850 um2. At 50% that needs 13,700 um2 of core beside the
SRAMs' 2,107 um2. The outline is 149.04 x 110.16 um, which keeps the plan's
aspect and places at 45.4% utilization before the clock tree. The core keeps
2.16 um (8 rows) from the pin edges and one site from the east and west
edges. The 256x128 sits flush with the east and north core edges and the
256x64 flush with the north-west corner.

Die. Across: a 19.968 um west band, four 149.04 um columns with 12 um
channels and a 3.972 um east margin. Up: a 12.15 um south band, two
110.16 um rows with an 11.88 um channel and a 24.03 um north band. That is
656.1 x 268.38 um (176,083 um2, 2.44:1), inside the outline goal of
176,100 um2. The first full pass had a 4.05 um south margin and no port
buffers (656.1 x 260.28 um).

Port buffers. Every tag port has one buffer in the south band, as the
electrical rules ask of a port that switches. A script
(``flow/sabugal_tag/port_buffers.tcl``) finds the tag ports, places each
buffer within a site of its pin across, with a free site on each side, and
spreads the 4,552 buffers over the band's 33 full rows, about 138 a row, or
15% of the row length. An input port drives its buffer, which drives the
slice pin; a slice output drives its buffer, which drives the port. Row 1's
inputs get a BUFx4, since each drives about 120 um of M7 north over row 0,
and every other tag port a BUFx2. The buffers are fixed and their nets are
kept from repair, so row 1's nets stay plain M7 wires after their buffer.
Where an input still misses hold at its slice pin after the routed
database's repair, the ECO puts one more buffer on the kept net within a
few um of that pin (``flow/lib/eco_repair.tcl``); the floorplan check
allows it within 5 um.

Row 1 repeaters. A row 1 output drives the M7 wire over row 0 itself. In
top-route-5 those nets carried 22 to 30 fF of wire against the slice's
budget of 19.5 fF, and the slice's drivers gave up to 0.36 ns of slew at the
port buffers, over the 0.32 ns limit. Each of the 1,220 row 1 tag outputs
therefore gets a BUFx4 in the row channel, under its slice pin, placed by
the same script. The slice pin then drives a short net, and the repeater
drives the long one.

Channel rows. The column channels are 8 um wide inside the slices' 2 um
halos. They keep their rows (the level's shortest row is 6 um, against 14 um
in the slice), tapped at both ends and every 25 um, so the clock trunk's
climb and the buffers of nets that cross between the bands can stand there.
With 1 um halos, cells at the channel edges left wires that the routers
could end only inside a slice's blockage, and the gcells on the slice edges
overflowed. The rows are for buffers. Soft blockages over the column
channels keep the global placer out of them, and are removed once it has
finished, so repair buffers and the trunk can still stand there. Without
them the global placer put 2,300 to 2,800 cells of the request and arbiter
logic into each channel beside row 1, whose nets had no way out sideways,
since only M7 crosses a slice, and global routing overflowed.

Fabric region. Every ``hclk`` register and clock gate (194 at synthesis) is
held in an inclusive region in the west band beside row 1, where the
AHB-Lite, interrupt and ``hclk`` pins are, so that the ``hclk`` tree stays
in the band. The register tree of ``hclk`` then has no leaf in the row
channel. The logic whose every load is in the region joins it too (about
440 cells), since its nets to the registers otherwise run through the row
channel. The crossings to the core side are bounded to 1 ns
(``constraints/sabugal_tag.sdc``).

Pin counts. A slice has 569 tag pins on its 149 um south edge. At the M5
pitch of 0.048 um they need 27 um, so they can sit on every second track and
keep the way order. Each column of the top has 1,138 tag pins under it, 569 on
M5 for row 0 and 569 on M7 (pitch 0.064 um, 36 um) for row 1. The north edge
carries 199 pins and the west edge 170.

Row 1's tag buses run south over row 0 on M7 for about 120 um after their
port buffers, so the top has no other logic on the tag ports and the slice
registers them at its pins.

The global router treats a hardened block as blocking the layer above its
highest obstruction. The slice abstract therefore obstructs M1 to M5 only,
and the top's floorplan puts an M6 obstruction over each slice, so that M7
stays free over both rows for the tag buses.

Slice port budgets. The top allows 350 ps outside its tag ports. A row 1
input then passes the port's driver (about 30 ps at SS), its BUFx4 port
buffer into about 120 um of M7 (70 ps) and the wire (15 ps), which gives
400 ps outside the slice pin with the slice's own BUFx2 driver counted. A
row 1 output drives the wire and a BUFx2 port buffer into the port's load
(about 75 ps), which leaves 430 ps. Every slice uses one abstract, so all
tag pins take the row 1 figures: 400 ps on inputs and 430 ps on outputs,
15 fF of wire on inputs and 19.5 fF on outputs, with a BUFx2 driver. The
first full pass, without port buffers, gave 365 ps each side. The north pins face the top's band registers over about 120 um of M7
(18 fF, 15 ps). The top keeps 200 ps on each side (clock-to-output 60 ps, a
BUFx4 driver 40 ps, the wire 15 ps, setup 30 ps and margin), and the slice
keeps 770 ps for its pin-to-register paths after uncertainty.

Budgets
-------

=================== ============================================================
budget              value and split
=================== ============================================================
setup               SS, 5% OCV, 30 ps uncertainty on ``clk`` (60 ps on
                    ``hclk``); every path registered at each slice and band
                    boundary
hold                SS and FF, 10 ps uncertainty; SRAM inputs need about 50 ps
port budgets        HBM tag 350 ps, home agent 450 ps, backing memory 550 ps,
                    AHB-Lite and ``ras_irq`` 1.0 ns
insertion delay     at most 600 ps to every flop and SRAM, skew 100 ps
hit latency         7 cycles against 9
throughput          0.5 lookups a cycle a slice, 500 lookups per microsecond
utilization         slice standard cells over core minus macros: 50% base,
                    54% final, at the routed database
SLVT                at most 35% of cells at each level
static IR at TT     1.0% in the slice, with 4 mW per 256x64 and 6 mW per
                    256x128, and 2.0% in the top, where each slice draws its
                    own run's power (3% together)
=================== ============================================================

Insertion delay. The HBM controllers and the mesh stop share single-cycle
paths with this block and balance to 600 ps. The clock port's driving cell
(a BUFx4) takes about 40 ps at SS, and every delay after it is derated by 5%,
so the latest register may be at most (600 - 40) / 1.05 = 533 ps from the
driver before derate. We split that as follows.

=============================== ========= ======================================
part                            budget    measured at SS (routed)
=============================== ========= ======================================
trunk, ``clk`` pin to the eight at most   see the README's table and
slice clock pins, matched       280 ps,   ``runs/``
                                within
                                10 ps
slice tree, slice pin to its    at most   213 ps mean, 20.7 ps skew
latest leaf                     240 ps    (slice-signoff-2)
margin                          13 ps
=============================== ========= ======================================

That is 520 ps, 546 ps after derate and 586 ps with the driver. The top's
own flops hang below the column nodes and are padded to the slices' mean
leaf arrival, so they stay inside the same span. The first plan gave the
trunk 220 ps and the slice tree 280 ps with a 25 ps driver. The trunk cannot
reach 220 ps: the far slice pins are about 700 um of wire from the ``clk``
pin, and three trunks of 8 to 10 buffers on minimum-width wire reached them
in 338 to 437 ps. The slice tree needed less than its share, so the split
moves 60 ps to the trunk, whose wires are now drawn wide. These figures are
measured at SS with the sign-off constraints by our flat-timing script, since
each level's sign-off counts only its own registers.

IR drop. The two levels' drops add, so the 3% limit is shared as 1% for the
slice grid and 2% for the top grid. At the top, each slice draws the power of
its own sign-off run (36.5 mW, its SRAMs included) through its M6 supply
pins, and the supplies enter at the bumps (``scripts/bump_sources.tcl``:
each rail a bump every 43.2 um across, in five rows 50 um apart). M7 to M9
are thin in this kit (0.4 ohm a square), so the top's grid was sized at
floorplan by the flow's own drop analysis with the slices' power
(``make ir-estimate``, ``flow/sabugal_tag/ir_estimate.tcl``). The first
grid, M7 straps every 10.8 um and M8 and M9 straps 1.6 um wide every
21.6 um, dropped 4.0% there, and the sign-off run on the first routed top
read 3.6% on VDD and 4.6% on VSS. The grid now has M7 straps every 5.4 um and
M8 and M9 straps 2.0 um wide (M8's widest) at 1.0 um spacing every 6.0 um,
which dropped 1.3% at floorplan.

Scan and clock trees
--------------------

Every flop except the reset synchronizers becomes a scan flop (SDFH) after
floorplan, and the chains are stitched after global placement by location.
The kit's SDFH has only an inverted output, so every stage inverts.

===================== ====== ========= ==================================
chains                clock  per level ports
===================== ====== ========= ==================================
slice                 clk    4         ``scan_in[3:0]``, ``scan_out[3:0]``
slices at the top     clk    32        ``scan_in[31:0]``, ``scan_out[31:0]``
top core registers    clk    3         ``scan_in[34:32]``, ``scan_out[34:32]``
top fabric registers  hclk   1         ``scan_in[35]``, ``scan_out[35]``
===================== ====== ========= ==================================

Each clock's registers are cut into strips by x, one a chain, and each strip
is walked in bands of four rows. No chain changes clock, so no chain needs a
lockup latch. The first stage of each two-flop synchronizer stays off the
chains, with its scan input tied to its data input, because the crossing
rules allow that stage to feed only the second stage. Each chain ends in a
buffer that drives its ``scan_out`` pin. In the top that buffer stands at
the port, so that the long net from a far chain's last stage lies between
cells, where repair can buffer it.

The scan ports carry data only in shift mode, where they get a budget of
200 ps of our own at each side. In the func mode they keep 100 ps, since
the chains of the east slices end about 600 um from the west edge.

Clock trees. The slice's SRAM clock pins are taken off the clock net before
the tree is built and joined afterwards to the nearest leaf net of the
register tree, so that the SRAMs are clocked with the flops around them. The
tree builder would otherwise give them a tree of their own, clocked well
ahead of the flops, and every SRAM input would need hold buffers. Clock wires
are estimated on M5, where the tree is routed.

The top's clock has its own trunk (``flow/sabugal_tag/clock_trunk.tcl``).
The top's registers sit in two bands, the channel between the slice rows
and the north band, and the slice clock pins face the same two bands. The
trunk is an H from the middle column channel. From the ``clk`` pin on the
west edge it runs east along the row channel to the middle channel and
climbs it to the split, halfway between the two bands. One branch goes down
to the row channel and one up to the north band. Each branch splits east
and west to the middle of a column pair, and each half splits again to the
node above each slice column. Every slice pin is thus reached over the same
buffers and wire lengths after the split. A node drives its slice's clock
pin directly and, through pad buffers, one tap for the top's registers of
that band and column.

Each stretch of the trunk is cut into equal hops of at most 165 um, with a
BUFx24 in SLVT at the end of each, seven buffers from the pin to a node. The
trunk nets are drawn 0.16 um wide with 0.072 um spacing, the kit's next
width after the minimum, on M6 across and M7 up and down, which gives them a
fifth of the minimum wire's resistance. The trees below the taps keep the
default rule and route on M6 and M7 too. The flow estimates clock wires at
the minimum width, so the trunk's figures before routing are pessimistic,
and only the extracted trunk is judged (``scripts/check_trunk.tcl`` for its
layers, lengths and matching, and the flat-timing script for its delay).

Each clock gate is moved to the centre of its registers before the trees
are built, and stays fixed while they are built, because the tree builder
clones a gate whose registers lie far apart and gives the clone's net no
tree. The tree builder then works only below the eight taps, the clock gates
and ``hclk``. Once the trees stand, ``clock_balance.tcl`` measures them. A
clock gate whose registers come later than the ungated registers of its tap
has its clock pin moved up the tree, at most to its column node, since the
nets above the nodes feed several slices. Each tap then gets pad buffers, in
rounds, until the mean clock arrival at its registers meets the slices'
leaves, taken as the slice clock pins' mean arrival plus the slice's own
tree from its pin (``SLICE_CLOCK_TREE_PS``, 205 ps, the mean over the routed
slice's registers at SS). A tap whose tree alone is later than that keeps
no pad.

The trunk misses its 220 ps budget. The far slice pins are about 700 um of
wire from the ``clk`` pin, and at SS the trunk covers about 0.45 ps/um even
on M6 and M7 with SLVT buffers, so the slice pins are reached in about
340 ps with placement parasitics. Routed, the trunk reaches them in 380 to
437 ps and is no longer matched, and the levels' registers then spread
from 557 to 658 ps at SS, over the 600 ps insertion limit
(runs/top-route-3.rst).

Tag input hold. At the top the tag inputs' hold is timed from the top's
registers, whose clock shares about 250 ps of trunk with the slice pins at
FF. The 5% derate on that shared path is not credited back to an input
delay, and a port buffer adds only about 30 ps at FF, so the slice flow
keeps 70 ps of extra hold margin on ``tag_rsp_*``
(``constraints/tag_slice.sdc``, flow only).

Revisions
---------

The base revision is frozen at RTL freeze and stays buildable by ``make``. In
the base, the scrub walker only counts correctable errors.

The final revision adds predictive retirement. When a way's count in a region
reaches a programmable threshold (register 12, 1 to 3) within one scrub pass,
the walker first retires the way (map write and replay marking, so nothing
allocates there again) and then visits the region's 512 sets, writing back
that way's dirty lines and invalidating them. Counts still halve at each pass.
The final revision adds no ports. It is the base RTL plus a patch in eco/
(``eco/apply.sh`` makes the patched tree), built by the same flow into the
base's outline, pins and partition placement with the same clock targets.
What software sees is given in the interface note, section Registers. The
design rests on these points.

- Only a count update that adds a correction of the way is compared with the
  threshold. A halving never crosses, and a threshold written in mid-pass
  acts at the way's next correction.
- At a crossing the walker stops making scrub reads and registers the
  retirement in the retirement queue, after the pipeline's retirement and
  ahead of a REGION_WAYS write in the same cycle. The walk starts only once
  the retirement is registered and no scrub read is in flight.
- A walk read takes the scrub read's place: one every ``SCRUB_INTERVAL``
  cycles, at most two in flight, the scrub class at the tag read port and an
  in-flight entry under the same-set rule. It is decided as a scrub read that
  also empties the walked way, keeping its tree bit, with a WRITEBACK of a
  dirty line. The record uses the entry's victim write-back fields, so the
  entry grows by no field.
- A walk read empties its way only if its entry holds the way as retired.
  Since the walk follows the registration, every walk read's entry does, and
  no lookup decided after the registration allocates the way (design review,
  case DR9). A dropped retirement therefore starts no walk, and the way's
  next correction tries again.
- The walker starts the first set of a region only when no scrub read is in
  flight, so every crossing until the walk ends falls in one region and one
  region register serves the walk. At the default interval the previous
  read has returned by then and no read is lost. Ways that cross together
  are walked one after the other.

Verification
------------

- A Python reference model (model/) gives the decision of one lookup and the
  behaviour of a slice and of the cause register. It generates the directed
  decision cases that the testbench replays.
- Two Murphi models (``make model``) check the ordering and replay rules: one
  of the messages at two colliding lookups, one of the slice pipeline cycle by
  cycle.
- The self-checking testbench drives both home-agent ports, models the eight
  HBM tag interfaces and the backing memory, and checks every response and
  record against its own reference functions. Its workload run measures
  ``slice_lookups_per_us`` and ``hit_latency_cycles``.
- The ``signoff`` command checks each level (bench on RTL and netlists,
  coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS).
  Our own scripts cover a scan shift simulation through every chain, a short
  four-state simulation in which no control output is unknown after reset,
  flat timing across the hierarchy, and the floorplan and scan targets.
