# Sabugal-TAG

Sabugal-TAG is the RAS tag manager of an HBM3E memory-side cache, for one
quarter of a stack. Eight hardened `tag_slice` partitions, one per
pseudo-channel, read each set's 256-bit tag block from HBM, correct it under
SEC-DED, decide hit or victim by tree pseudo-LRU with retired ways masked, and
write it back. The top, `sabugal_tag`, steers lookups from two home-agent
ports, merges responses, arbitrates fills, refetches and write-backs onto one
backing-memory port, and exposes RAS state over AHB-Lite. The kit is ASAP7 and
the core clock is 1.0 GHz. The design has two revisions in one outline: the
base, which only counts correctable errors, and the final, which adds
predictive retirement (a way that reaches a programmable count within one
scrub pass is retired and its dirty lines are written back).

![Routed base top: eight slices in two rows of four, the top's cells in the bands and channels, the port buffers in the south band, the row 1 repeaters in the row channel and the clock trunk](doc/images/sabugal_tag_routed.png)

The picture shows the routed base top (run `top-route-6`): slices in blue,
the top's cells with fill in grey, the tag port buffers along the south edge
and the row 1 repeaters in the channel between the rows in green, the clock
trunk's wires in orange and signal pins in red. Below is the routed base
slice (`slice-route-4`), with its two SRAMs in darker blue.

![Routed slice: the 256x64 SRAM in the north-west corner, the 256x128 SRAM at the east edge](doc/images/tag_slice_routed.png)

## Targets and results

Every level of both revisions ends in SIGNOFF PASS. Base slice:
`slice-signoff-3` on `slice-route-4`, commit `b5bf44d`. Final slice:
`final-slice-signoff-1` on `final-slice-2`, commit `2863f8e`. Base top:
`top-signoff-8` on `top-route-6` after four ECO rounds and the last swap
round (runs/top-eco-rounds.rst). Final top: `final-top-signoff-2` on
`final-top-1` after the same rounds. Both tops' databases were made by the
flow at `ce5720b` and signed off at `1fa88b3`, which differs from it only
in a message number. Flat timing (`make flat-timing`), the trunk check,
scan shift, SLVT share, the floorplan check and the revision comparison
ran on the same top databases. Runs are listed in
[runs/runs.csv](runs/runs.csv), each with a record in runs/.

| target | limit | base | final | state |
|---|---|---|---|---|
| lookup rate, two saturated slices, scrub floor on (`bench_slice_lookups_per_us`) | at least 500 | 534.3 | 534.3; with a walk running 528.8 at seed 1 in CI's `make final-bench` (runs/final-bench-2.rst at `ae8f325`, and the same with the mended RTL at `ee90c27`, runs/clean-signoff-7.rst), 514.2 to 528.8 over seeds 1 to 4 by hand (runs/final-bench-1.rst) | met |
| hit latency (`bench_hit_latency_cycles`) | at most 9 | 7 | 7 | met |
| RTL coverage, slice run (lines, branches) | at least 90% | 99.3%, 98.1% | 99.3%, 98.2% | met |
| mutants caught, slice (all, control) | as sign-off asks | 93.3%, 95.0%; with the bench of `81bceb7` 96.7%, 100% (`mutants-6`) | 93.3%, 95.0%; 93.3%, 100% in `clean-signoff-3` | met |
| mutants caught, top (all, control) | as sign-off asks | 90.0%, 95.0%; with the benches of `ce85478` and `81bceb7` 96.7%, 100% (`mutants-6`) | 90.0%, 95.0% | met |
| slice setup and hold, SS/TT/FF | 0 ps | +11.7 ps, +10.3 ps | +3.8 ps, +6.3 ps | met |
| slice utilization (cells over core less SRAMs) | 50% base, 54% final | 49.4% | 50.8% | met |
| slice outline and pins | 16,420 um2; final as base | 16,418 um2 | 16,418 um2; `[frozen]` pins, order, outline: 0 changes | met |
| slice clock tree at SS (arrival, skew) | 240 ps | 209.6 ps, 21.6 ps | 208.4 ps, 26.0 ps | met |
| slice static IR drop | 1% | 0.86% | 0.56% | met |
| slice DRC, LVS, router | none | clean | clean | met |
| top setup and hold, func and shift, SS/TT/FF | 0 ps | setup +25.6 ps, hold +8.3 ps | setup +21.5 ps, hold +0.9 ps | met |
| top clock slew at TT, port skew | 60 ps, 50 ps | 54.8 ps, 24.2 ps | 59.6 ps, 22.8 ps | met |
| top slew, capacitance, port buffers | Liberty and 320 ps | passes | passes | met |
| top DRC, router, LVS, parasitics | none | clean | clean | met |
| top grid and static IR drop | 2% | passes, 1.53% | passes, 1.54% | met |
| top power, TT, slices included | no limit of its own | 301.6 mW | 303.1 mW | - |
| top equivalence, bench on netlists, gate-level runs, crossings | pass | pass | pass | met |
| top outline, `[frozen]` against the base top | at most 176,100 um2, near 2.5:1 | 656.1 x 268.38 um, 176,084 um2 | same; pins, order and outline: 0 changes | met |
| insertion and skew over both levels (flat, SS) | 600 ps, 100 ps | 628.7 ps, 139.6 ps | 629.9 ps, 111.2 ps | missed |
| setup and hold over both levels (flat) | 0 ps | setup -22.5 ps (SS), hold +6.3 ps (FF) | setup -22.5 ps (SS), hold -7.3 ps (FF) | missed |
| top clock trunk to the slice pins (flat, SS) | 280 ps | 353.5 to 364.4 ps | 347.3 to 370.8 ps | missed |
| scan shift through every chain | all | 4 of 4 (slice), 36 of 36 (top) | 4 of 4, 36 of 36 | met |
| four-state reset check | no unknown control output | passes | passes | met |
| SLVT share | at most 35% | slice 11.1%, top 8.2% | slice 11.2%, top 8.4% | met |
| floorplan check at the final database | passes | passes | passes | met |
| revision comparison (outline, pins and their order, slice placement) | identical | - | identical at both levels | met |

The revision comparison (`make compare-revisions`) also holds each
revision's flat insertion and skew, and fails on those four figures alone.

## Status

The RTL changed after the layout figures above. Four faults were mended
in both revisions:

- a slice's responses leave in decision order across the two ports
  (`c7b2661`);
- a region's scrub counts are halved once on entry, whatever order its
  reads are decided in (`993fc39`);
- `hresetn` alone no longer lets the configuration bridge send the last
  slice access again (`e899494`);
- a slice fed from both ports takes one lookup a cycle again, with that
  order kept (`b3f1d23`, in place of `4562111`, whose path from
  `hax_rsp_ready` to the shared buffers missed setup by 286.6 ps at
  placement; runs/two-port-rate-1.rst).

Each has a bench case that fails on the RTL before the mend and passes
after it (`1c7bcec`, `b2b8d1f`, `make bridge-bench` and `4ddd562`). The
figures in the table above, and the sign-off verdicts below, are of the
RTL before these commits. The mended RTL is signed off at both slices
(in two runs) and at the base top (in one run that needed a round outside
the make), not yet at the final top:

- `clean-signoff-10` (runs/clean-signoff-10.rst), `make signoff
  SIGNOFF_RECORD=--record` from a clean clone at `ebad14d` with an empty
  build folder, started at 23:17 on 2026-12-25 on a new host (the host of
  `clean-signoff-9` had stopped and its build folder was lost). Both
  slices: SIGNOFF PASS, with the figures of `clean-signoff-9` (base 29
  passed, final 30 passed). The tops' global routes took 99 and 96
  minutes, most of it spent by the global router dropping the trunk's
  non-default rule one net at a time and starting its iterations over
  after each; the run was stopped at 04:30, with the final top in
  detailed routing, since neither top could reach sign-off within the
  time the host stays up for one run.
- The top's flow now routes globally with the trunk's nets on a one-track
  rule of M6 and M7, and puts their own rule back before the repairs and
  detailed routing (`flow/sabugal_tag/global_route.tcl`). In trials on
  `clean-signoff-10`'s databases the global route took 96 s (base) and
  93 s (final) in place of 4,798 and 4,621 s, with no overflow, and the
  repairs after it gave hold +15.0 ps at both tops, as before, and setup
  +0.3 ps (final) and -10.3 ps (base, `ha1_rsp_ready` to
  `u_response_order`, against -1.2 ps). The base top's detailed route
  from it ended with no violation in 82.6 minutes at a peak of 10.6 GB.
  No top routed this way has been through the ECO rounds or signed off.
- `clean-signoff-9` (runs/clean-signoff-9.rst), `make signoff
  SIGNOFF_RECORD=--record` at `b3f1d23` in a copy of `clean-signoff-8`'s
  build folder, continued at `339821e` in a fresh clone on the same
  folder (a continuation, not a clean run). Both slices: SIGNOFF PASS
  with the new bench (base 29 passed, setup +14.9 ps, hold +9.1 ps, IR
  0.80%; final 30 passed, setup +18.8 ps, hold +9.9 ps, IR 0.63%).
- Both tops' first global routes ended on GRT-0116 (overflow 232 base,
  91 final): placement had left the fabric domain's logic around the row
  channel. `8c370d9` moves it into the fabric region with its registers,
  and both tops, started again from global placement, routed globally
  with no overflow (913,895 and 915,003 um, 4% less wire than
  `clean-signoff-8`). The base top's detailed route ended with no
  violation, the final's with one.
- Base top, mended RTL: SIGNOFF PASS, 29 passed (setup +3.7 ps at SS,
  hold +9.7 ps at FF, IR 1.54%, 303.2 mW, clock slew 45.1 ps at TT, port
  skew 32.5 ps), recorded into runs/signoff.csv. It took four ECO rounds
  of the make and a fifth run by a script outside the repository with
  `eeee7dd`: the sign-off after the fourth round had failed on 326 ps of
  slew at `u_slice5/tag_rsp_data[23]` (limit 320) and -1.0 ps of hold at
  `u_slice1/tag_rd_ready`, both on kept tag nets that the ECO could not
  repair before. Own checks on it: floorplan (with `9779367`), SLVT share,
  scan shift and the four-state reset check pass; flat timing fails
  (insertion 635.6 ps and skew 101.9 ps at SS, setup -35.7 ps at SS, hold
  -0.5 ps at FF) and the trunk check fails (paths from the split 11.4%
  apart), both listed in signoff/pending. Its hand-off views were not
  written (the host stopped).
- Final top, mended RTL: not signed off yet. Its first ECO round left one
  M6 short at the west edge of `u_slice4` through the router's iterations
  and clean-up rounds, and the router crashed twice (signal 11) after
  creating that net again; the fixes below routed the net outside the
  slice. The make's step then stopped on an edit of `eco_repair.tcl` made
  while it ran, after it had written its database, and the rest was taken
  on by a script outside the repository: a second round, which routed
  with no violation, then the last swap round, sign-off, views and own
  checks. The host stopped while these ran and the build folder was lost,
  so the final top has no verdict from this run, the base top's hand-off
  views were not written, and the revision comparison and the summary
  did not run.
- ECO changes from this run: clean-up rounds widen the guides of a net
  with an M6 short at a slice's east or west edge into the gcell column
  outside the slice (`78b3a59`; V6 blocked there too, `c2f273a`, which
  alone did not move the via) and no longer create such a net again
  (`270eb74`, the router crashed twice after doing so); tag port buffers
  go to BUFx12f after BUFx6f where slew is left, and a slice input on a
  kept tag net that misses hold gets a buffer of its own beside the pin
  (`eeee7dd`; the floorplan check allows it within 5 um, `9779367`). The
  two revisions' ECO rounds share the router lock (`850c44b`).
- `1be72f6` changes the top's ECO: clock gates keep their place when a
  clock leaf is split (in `clean-signoff-8` a buffer ahead of two gates
  made 96 registers 26 ps later, 52.4 ps of port skew against 50), and a
  route that stops on DRT-1231 starts the ECO over in a fresh OpenROAD
  with the named pin's net routed anew. Two trials that restarted only
  the route, from the stopped run's database, began with about 13,700
  violations against 2,272. Starting the whole ECO over went past the
  stop on a copy of `clean-signoff-8`'s base top (40 violations after
  the third iteration, 2 at the end of the route); that trial was stopped
  in its first clean-up round.
- `clean-signoff-8` (runs/clean-signoff-8.rst), at `ca268a6` with the
  first three mends, gave SIGNOFF PASS for both slices; its base top's
  ECO stopped on DRT-1231 and its final top failed sign-off on port skew
  and on its record.

The release below, made from the RTL before the mends, stands as it was
recorded. Each level of each revision was signed off by the sign-off
command, and each configuration passed it again with `--release`. The block still
misses its flat clock and timing targets over both levels, so it is not
signed off against every target.

Release 1.0 is the databases of the runs in the table below, with figures
from commit `1fa88b3` (flow at `ce5720b`). Its hand-off views are written
by `make views` into build/views/base and build/views/final, each with a
manifest of every file and the run that made it (both written at
`a4645e5`, runs/views-1.rst). The release was not made from one clean
`make signoff`: the steps were run one by one, as listed under Open. No
git tag marks it.

| level and revision | sign-off run | verdict | `--release` |
|---|---|---|---|
| `tag_slice`, base | `slice-signoff-3` | SIGNOFF PASS | SIGNOFF PASS (`slice-release-1`) |
| `tag_slice`, final | `final-slice-signoff-1` | SIGNOFF PASS | SIGNOFF PASS (`final-slice-release-1`) |
| `sabugal_tag`, base | `top-signoff-8` | SIGNOFF PASS | SIGNOFF PASS (`top-release-1`) |
| `sabugal_tag`, final | `final-top-signoff-2` | SIGNOFF PASS | SIGNOFF PASS (`final-top-release-1`) |

Open:

- The final top's sign-off with the mended RTL, both tops' hand-off
  views, and the revision comparison and summary of `make signoff`. The
  base top needed a fifth ECO round run outside the make, so no single
  `make signoff` has yet signed off the mended RTL, and the last one
  (`clean-signoff-10`) was stopped before the tops' detailed routes ended.
  A whole `make signoff` has taken longer than the host stays up for one run:
  about 2 h 20 min to the slices' views, 30 minutes to the tops' trees,
  1 h 40 min of global routing (under 15 minutes with
  `flow/sabugal_tag/global_route.tcl`, in trials), two detailed routes in
  turn (83 minutes for the base top's on the latest host), and the ECO
  rounds and sign-off after them.
- The router's clean-up rounds at a slice edge: the M6 short that
  clean-signoff-8's base top and clean-signoff-9's final top ended on
  comes from global routing guides that hold a net's climb to M7 in the
  gcell column over the slice edge. The ECO now widens such a net's
  guides; the floorplan does not yet keep the global router from making
  them.
- The ECO's stop on DRT-1231 (base slice in `clean-signoff-7`, base top
  in `clean-signoff-8`), each time at the SE or SI pin of a scan flop that
  the ECO did not touch, in the third iteration of its route. The slice's
  ECO avoids the route; the top's now starts over with the pin's net
  routed anew, which went past the stop in one trial (runs/clean-signoff-7.rst
  and runs/clean-signoff-9.rst list the trials).
- runs/signoff.csv holds the base top's figures of the mended RTL
  (`clean-signoff-9`) and the final top's of the RTL before the mends.
- With both readies high, the full-rate case cannot see a missing
  cross-port order guard; the held-ready and mixed-ready cases are the
  check of the order.
- CI runs `final_workload` at seed 1 only.
- Limits of the new cases: the cross-port order case takes a slice's
  decision order from the order of its tag returns, which holds only with
  scrub off, no retirement and one lookup per set in flight, as the case
  keeps to. The bridge bench models a fixed delay at one synchronizer
  input, not metastability.
- Flat timing over both levels: insertion 628.7 ps (base) and 629.9 ps
  (final) at SS against 600, and skew 139.6 and 111.2 ps against 100. The
  trunk reaches the slice pins in 347 to 371 ps against its 280 ps budget;
  five trunk structures have missed it, and the trunk check fails (node
  nets below M6, branches 9 to 11% apart).
- Flat setup -22.5 ps at SS in both revisions and flat hold -7.3 ps at FF
  in the final. The slice's timing views give setup and hold at its inputs
  without the 5% derate and for ideal input slew, so the top's own timing,
  sign-off's included, sees paths into a slice up to 52 ps better than
  flat timing does; the final's hold miss comes from the port budgets'
  reference, which flat timing takes over the slices' registers too
  (runs/top-eco-rounds.rst). Both rows are in
  [signoff/pending](signoff/pending).
- The final top's path from the arbiter's `fill_ready_reg[3]` to
  `u_slice3/fill_ready` passes sign-off only with SLVT launch registers:
  the final slice takes 140 ps more behind that pin than the base, and the
  top, placed with the base slice's views, spends 409 ps against the
  200 ps that the specification gives it (runs/final-top-1.rst).
- `make signoff` has not yet given SIGNOFF PASS on both levels in one run
  from a clean checkout. The latest, `clean-signoff-5`
  (runs/clean-signoff-5.rst), started at `5de493d` on a host about twice
  as slow as before, where a whole `make signoff` takes about ten hours,
  longer than the host stays up for one run. Both slices were signed off
  again (SIGNOFF PASS, the same figures as `clean-signoff-4`). Both tops
  stopped in the tree step (signal 11 in the detailed placer), fixed by
  `28ae0a9`. The same build folder was then taken on from the tops'
  placed databases at `28ae0a9` and `6477aea` (a continuation, not a
  clean run), and the final top's sign-off, own checks and views were run
  by hand after the kernel killed its router for memory.
  - Base top: SIGNOFF PASS, 30 passed. The ECO split the leaves of 17
    registers over 50 ps of clock slew (`3f011d0`), and sign-off read
    45.5 ps of clock slew at TT, setup +14.8 ps, hold +14.3 ps and IR
    1.53%.
  - Final top: SIGNOFF PASS, 31 passed, with IR 1.54% (2.07% in
    `clean-signoff-4`, now that the large tree buffers are spread), setup
    +12.2 ps, hold +1.4 ps and clock slew 44.5 ps.
  - So every level of both revisions has passed sign-off in one build
    folder. That folder was made in parts (the slices at `5de493d`, the
    tops from placement at `28ae0a9` and `6477aea`, which change only
    documents after it), with the final top's last steps run by hand, so
    it is not the one clean run that the design's sign-off needs.
  - Own checks on both tops: floorplan, SLVT share, scan shift and the
    four-state reset check pass; flat timing and the trunk check fail as
    listed above (base insertion 610.3 ps and skew 73.1 ps, setup
    -15.6 ps; final 625.6 ps, 125.8 ps, setup -33.2 ps).
  - The two tops' detailed routes peak at 27 and 32 GB on a 47 GB host,
    so from `8b00a5d` the revisions take turns at the top's router. A
    second clean run, `clean-signoff-6`, started at `6477aea` beside the
    continuation, lost both slices' routers to the kernel for memory. It
    was started again at `86500e8` from the slices' detailed route and has
    no result yet.
- The run before, `clean-signoff-4` (runs/clean-signoff-4.rst), started
  at `1f7f4fc` from an empty build folder and ended in five and a half
  hours. Both slices were signed off
  again (SIGNOFF PASS, the same cells and slack as the release runs within
  0.2 ps). Both tops routed with no router violation, the first full routes
  to do so, and their ECO rounds took about half an hour each.
  - Base top: SIGNOFF FAIL with 29 checks passed (electrical, DRC,
    routing, LVS, slack at setup +15.0 ps and hold +3.3 ps, IR 1.53%
    among them) and one failed: clocks, with 65.5 ps of clock slew at TT
    against 60 on eight registers of one north-band leaf. The leaf is
    51 um long and routed on M2, so the ECO's 55 um reach did not pick
    it. The ECO now also splits leaves by clock slew (`3f011d0`, with
    `7cca1eb` for the buffer names of later rounds). Two trial rounds on
    a copy split that leaf and routed clean, and sign-off's clocks, slack,
    electrical and routing checks then passed on the copy (clock slew at
    most 42.5 ps, setup +15.0 ps, hold +3.4 ps). That was a run of four
    checks, not a sign-off; DRC, LVS, IR and the rest did not run on it.
  - Final top: its first swap step stopped on ODB-0368 at a dont_touch
    port buffer, fixed by `48d90bc`; its later steps were then run by hand
    in the same build folder. Its sign-off ends SIGNOFF FAIL with 28
    checks passed and ir (2.07% against 2.0 among four BUFx24 and three
    dummy loads of the north-band clock tree, packed within 7 um), levels
    and record failed. The last two come from
    the resumed steps, which merged the final slice's GDS again after its
    sign-off had read it, so the top saw no judged slice: the flow's GDS
    merge hangs on a phony target. A later make now leaves a level's GDS
    alone once its ECOs have written it (`d03575a`). In `clean-signoff-5`
    both slices' GDS stayed as their sign-off runs had read them through
    the later makes. The final's hand-off views stopped on the same
    difference.
  - Flat insertion is 618.9 ps (base) and 621.1 ps (final) against 600,
    the best yet, and flat skew 80.2 ps (base, within 100) and 121.3 ps
    (final).
- Mutants (runs/mutants-6.rst): top 29 of 30 and slice 29 of 30, control
  mutants 100% at both levels, with the bench of `81bceb7`. Slice
  survivor 7 is proved equal to the RTL (`make prove-mutant`). Top
  survivor 22 needs a full scrub pass, which no short run at the pins
  reaches (4.3 million cycles), and it stays listed. The two listed misses
  of mutants-5 are mended: `full_table` at seeds 2 and 4 had expected a
  full slice 0 while the ports were held behind a full slice 4, as the
  interface specifies, and the replay-order check now owes a replay at
  each of slice 4's 40 entries.
- Mutants with the mended RTL and the new cases (`make ci-function` at
  `b31ef6b`, this host): both levels pass the mutant bars, and control
  mutants are all caught. Three survive and stay listed. Slice survivor 7
  is the one proved equal to the RTL. Top survivor 23 is the kind 6 decode
  in `u_event_sync` that was survivor 22 above. Slice survivor 1 is new: it
  inverts the reset condition of the walker's `halve_owed`, so counts are
  never halved, which shows only when a region is entered at a second pass
  with counts in it (4.3 million cycles at the pins).
- Slice survivor 1 and top survivor 23 are both caught by
  `+test=scrub_wrap`, which moves each walker to the end of its pass from
  inside the slice. `make walker-bench` builds and runs it, in `make ci`,
  and fails on hand copies of the RTL that carry either fault
  (runs/walker-bench-1.rst). The sign-off command's mutant check runs only
  the regular runs, so it still counts both as survivors.
- The top's function checks at `b3f1d23` pass the mutant bars with two
  survivors: 24, the same event decode as survivor 23 above, and 13, which
  turns off the expectation that a lone response of slice 5 is leaving
  port 0. The full-rate case now runs on every slice (`2727157`) and fails
  on a copy of the RTL with survivor 13's fault (runs/two-port-rate-1.rst).

Closed in this work:

- Three RTL faults mended in both revisions, each with a bench case that
  fails before the mend (see the top of this section). The final
  revision's bench, every case with `final_decay` and `final_workload`, runs
  in `make ci` and in `make signoff` (`ae8f325`). The interface note now
  covers the status of a miss, NO_WAY with a failing way, retired ways that
  hold other lines, the reset values and REGION_WAYS writes of no way, the
  event-to-interrupt bound (28 ns), an initialization start with lookups in
  flight, when a register write takes effect, and the slice register wait
  states after `hresetn`.
- Router violations at the slice edges: the slice abstract leaves a 54 nm
  strip along each side edge unobstructed on M1 to M5, and the top's
  floorplan now blocks the strips (`120ee10`, doc/design_review.rst FP7).
  Both full routes of `clean-signoff-4` ended with no violation.
- Top: tag port buffers in the south band and a repeater in the row
  channel under each of the 1,220 row 1 tag outputs; port buffers of the
  other ports at their pins; the `hclk` logic held in the fabric region
  after the tree and the ECO; an ECO on the routed database that uses the
  flow's cells, sizes for setup, mends tag port buffers and far clock
  leaves, routes nets with violations again, and creates again nets that
  an earlier round left without a route, so that the global router routes
  them (runs/top-eco-rounds.rst, round 4).
- Final revision: the patch in eco/, built by make into build/final
  (`make final`), directed cases for each rule of the specification's
  Revisions section, run in sign-off's bench after `corners`; the final
  slice and top signed off in the base outline (`[frozen]` pins, pin order
  and outline unchanged); the final top built in the base floorplan
  (doc/integration.rst says why it is a fresh build); both revisions'
  databases identical in outline, pins and slice placement
  (`make compare-revisions`); sign-off configurations derived from the
  base's (`eco/final_configs.py`); hand-off views of both revisions
  (`make views`, build/views/base and build/views/final, each with a
  manifest) and a summary at the end of `make signoff`.

RTL freeze: the RTL in `rtl/` was frozen at commit `2bed0dc`. Two changes
came after it, each for a reason from the review of the first full pass
(doc/design_review.rst, FP3 and FP4): the scrub rate floor (`d4ee367`) and
the arbiter's north-band stage (`ad4f40f`). Three fault mends came later
(`c7b2661`, `993fc39`, `e899494`), in the RTL and in the final revision's
patch alike. The final revision's change is
`eco/predictive_retirement.patch`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file |
| `tb/` | self-checking testbench `sabugal_tag_tb`, scan shift and reset benches, SRAM models |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/cases/` | decision vectors and the bad inputs that the own checks are seen to fail on |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl library and per-level flow settings for OpenROAD-flow-scripts |
| `scripts/` | own checks and the layout pictures |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `eco/` | the final revision's change, applied by make to a copy |
| `runs/` | run table and run records |

## Tools

The project needs OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
rumur for `make model`, and the installed `signoff` command, which is the
project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS is signed
off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (952 s in CI at `8a186bc`, before the walker preset bench, which takes 91 s here, was added): model tests, the register bridge bench, the walker preset bench, function checks of both levels and both revisions (`ci-final` runs the final revision's bench, every case), the slice flow through global placement with its constraint and floorplan checks, early constraint checks of both levels |
| `make place` | both levels through detailed placement, with the slice views for the top |
| `make route` | both levels to GDS (`REVISION=base` or `final`), each routed database mended by the threshold-voltage ECO and the hold, slew, capacitance, setup and clock-leaf ECO (up to four rounds, while the report shows a repair left to do, and a last swap round at the top); the slice's views from its final database |
| `make signoff` | both revisions of both levels from a clean checkout to GDS, `signoff run` on each configuration, the hand-off views, the own checks, the revision comparison and a summary (hours, outside CI); the revisions run side by side, the tops' detailed routes and ECO rounds too, and the slice's sign-off while the top is built; `SIGNOFF_RECORD=--record` makes the tops' runs renew their rows of runs/signoff.csv |
| `make final` | the final revision's tree in build/final (`eco/apply.sh`) and the check of its generated sign-off configurations |
| `make final-bench`, `make final-model` | the final revision's directed cases one by one, `final_decay` and `final_workload` among them (in CI and in `make signoff`; the rate goes to build/final/bench.txt), and its reference model and Murphi pipeline model |
| `make bridge-bench` | the configuration bridge alone, with one synchronizer input delayed in each run, through each reset alone at every phase of a sweep (in CI) |
| `make walker-bench` | `+test=scrub_wrap` on a build that can move each walker to the end of its pass, for the kind 6 event and a region's second pass (in CI) |
| `make views` | the hand-off views of both revisions (`views.mk`): GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, and a manifest |
| `make check-floorplan`, `make check-trunk`, `make vt-share`, `make scan-shift`, `make flat-timing`, `make reset-xcheck`, `make compare-revisions` | the project's own checks |
| `make power-sources`, `make ir-estimate` | the top's supply feed points, and its grid's drop at floorplan with the slices' power |
| `make ir-estimate-cts` | the same estimate once the top's tree is built, with the top's cells at the slow corner |
| `make prove-mutant` | the proof that slice mutant 7 (reset value of the access's `requested` flag) is equal to the RTL (SymbiYosys) |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make picture` | the layout pictures above |
