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

The table is of release 1.0, the last layout signed off at every level:
the RTL before the four fault mends listed under Status, databases made by
the flow at `ce5720b`, figures at `1fa88b3`, which differs from it only in
a message number. Every level of both revisions ended in SIGNOFF PASS
there. Base slice: `slice-signoff-3` on `slice-route-4`, commit `b5bf44d`.
Final slice: `final-slice-signoff-1` on `final-slice-2`, commit `2863f8e`.
Base top: `top-signoff-8` on `top-route-6` after four ECO rounds and the
last swap round (runs/top-eco-rounds.rst). Final top:
`final-top-signoff-2` on `final-top-1` after the same rounds. Flat timing
(`make flat-timing`), the trunk check, scan shift, SLVT share, the
floorplan check and the revision comparison ran on the same top
databases. The mended RTL's own runs are under Status. Runs are listed in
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

The RTL carries four fault mends, in both revisions, made after release
1.0:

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
after it (`1c7bcec`, `b2b8d1f` with `make bridge-bench`, `4ddd562` and
`2727157`). The mended RTL has not yet been signed off at every level in
one `make signoff`, so the four faults stay listed as not laid out. The
last layout signed off at every level is release 1.0, whose figures the
table above gives.

The latest run, `clean-signoff-11` (runs/clean-signoff-11.rst), was `make
signoff SIGNOFF_RECORD=--record` from a clean clone at `b130ab1` with an
empty build folder, on a 15-core host, from 14:11 on 2026-12-26; no step
was run by hand. Figures from the sign-off runs' reports
(`scripts/signoff_summary.py`) and the own checks' logs:

| level and revision | verdict | setup, hold | IR drop | other |
|---|---|---|---|---|
| `tag_slice`, base | SIGNOFF PASS, 29 passed | +14.9 ps, +9.1 ps | 0.80% | mutants 93.3% (control 100%), 534.3 lookups per us |
| `tag_slice`, final | SIGNOFF PASS, 30 passed | +18.8 ps, +9.9 ps | 0.63% | mutants 90.0% (control 100%), 534.3 lookups per us |
| `sabugal_tag`, base | SIGNOFF FAIL, 28 passed, slack failed | -17.1 ps (SS, 2 endpoints), +5.5 ps (FF) | 1.54% | DRC, LVS and router clean; clock slew 41.1 ps at TT, port skew 32.3 ps; 303.2 mW; mutants 96.7% (control 100%) |
| `sabugal_tag`, final | SIGNOFF PASS, 30 passed | +7.3 ps (SS), +14.7 ps (FF) | 1.54% | DRC, LVS and router clean; clock slew 43.8 ps at TT, port skew 35.9 ps; 302.8 mW; mutants 96.7% (control 100%) |

The base top missed setup at `ha0_rsp_ready` to
`u_ha0_egress.held_reg[15]` (-17.1 ps), the two-port response path of
`b3f1d23`, and at `ha1_req_addr[0]` to
`u_ha1_ingress.u_boundary.out_data_reg[58]` (-14.7 ps), both input paths. The flow's ECO had read +10.6 ps
there: it read the SDC before the parasitics, so the SDC's port budgets
took their reference register at the mean clock arrival without wire
delays, 27.8 ps earlier than sign-off's at SS. `fd349d0` reads the
parasitics before the SDC and again after it in both ECO scripts, as
sign-off does; the flow then reads -16.8 ps on that path, so the swap and
hold rounds see the miss. In a trial of `fd349d0` on a copy of this
run's build folder (the make's own ECO sequence on the base top's routed
database), `signoff run --only slack,clocks,electrical` passed all three
checks with setup +14.8 ps and hold +5.5 ps; the other checks did not run
on it, so that database is not signed off.

Own checks in the same run: floorplan, SLVT share (slices 11.6% and
11.5%, tops 6.2% and 5.4%), scan shift (4 of 4 slice chains, 36 of 36 top
chains), the four-state reset check and the final revision's cases
(`final_workload` 528.8 lookups per us) pass; flat timing and the trunk
check fail, as listed under Open. `make compare-revisions` on the two new
top databases found outlines, pins, pin order and slice placement
identical at both levels, and failed on flat insertion (650.3 ps base,
636.3 ps final, against 600) and the base's flat skew (111.2 ps against
100), the figures it also holds. The hand-off views of both revisions
were written (build/views), the base's from a top that failed sign-off.

Earlier runs of the mended RTL, each with its record in runs/:
`clean-signoff-8` (both slices passed; base top ECO stopped on DRT-1231;
final top failed on port skew), `clean-signoff-9` (a continuation of
`clean-signoff-8`'s build folder, finished by scripts: both slices and the
base top passed, the last after a fifth ECO round outside the make; the
host stopped in the final top's sign-off) and `clean-signoff-10` (both
slices passed; stopped in the tops' detailed routes, whose global routes
had taken 99 minutes before the one-track rule of `ae1fc44`).
runs/signoff.csv holds the final top's figures of `clean-signoff-11` and
the base top's of `clean-signoff-9`, both with the mended RTL;
`clean-signoff-11`'s base top failed, so its figures are not taken.

Release 1.0 is the databases of the runs in the table below, with figures
from commit `1fa88b3` (flow at `ce5720b`). Each level of each revision was
signed off by the sign-off command, and each configuration passed it again
with `--release`. Its hand-off views were written by `make views` into
build/views/base and build/views/final, each with a manifest of every file
and the run that made it (both at `a4645e5`, runs/views-1.rst). The
release was not made from one clean `make signoff`: its steps were run one
by one. No git tag marks it.

| level and revision | sign-off run | verdict | `--release` |
|---|---|---|---|
| `tag_slice`, base | `slice-signoff-3` | SIGNOFF PASS | SIGNOFF PASS (`slice-release-1`) |
| `tag_slice`, final | `final-slice-signoff-1` | SIGNOFF PASS | SIGNOFF PASS (`final-slice-release-1`) |
| `sabugal_tag`, base | `top-signoff-8` | SIGNOFF PASS | SIGNOFF PASS (`top-release-1`) |
| `sabugal_tag`, final | `final-top-signoff-2` | SIGNOFF PASS | SIGNOFF PASS (`final-top-release-1`) |

Open:

- The mended RTL's sign-off at every level in one `make signoff` at one
  commit of the flow, its hand-off views and the revision comparison of
  its two top databases (the `make_signoff` row of
  [signoff/pending](signoff/pending)). The next run is `make signoff` at `fd349d0` or later, from a clean clone; on this host a whole run takes about five hours.
- Flat timing over both levels (pending row `flat_timing`). In
  `clean-signoff-11`'s base top: insertion 650.3 ps and skew 111.2 ps at
  SS against 600 and 100, setup -28.7 ps at SS (`u_slice7` fill set) and
  hold -3.9 ps at FF (`u_slice0`'s `tag_rd_valid`, behind the kept tag
  input `tag_rd_ready[0]`); in its final top: insertion 636.3 ps, skew
  82.4 ps, setup -10.6 ps at SS (`u_slice3` event set), hold +3.4 ps. The
  trunk reaches the slice pins in 358 to 407 ps at SS against its 280 ps
  budget. The slice's timing views give
  setup and hold at its inputs without the 5% derate and for ideal input
  slew, so the top's own timing, sign-off's included, sees paths into a
  slice up to 52 ps better than flat timing does (runs/top-eco-rounds.rst).
- The trunk check (pending row `check_trunk`): in `clean-signoff-11`'s
  base top, three node and feed nets of 42 to 65 um run wholly below M6,
  the row net and its west half run 26% and 12% of their length below
  M6, and the paths from the split are 9.3% apart against 5%.
- The router's M6 short at a slice edge: global routing can hold a net's
  climb to M7 in the gcell column over a slice's east or west edge. The
  ECO widens such a net's guides outside the slice, which routed the one
  short of `clean-signoff-11`'s final top in its next round; the floorplan
  does not keep the global router from making them.
- DRT-1231 (a scan flop's SE or SI pin without access point) in the
  ECO's route, on a net that the ECO did not touch: the top's ECO starts
  over with that pin's net routed anew, which went past the stop in
  `clean-signoff-11`'s base top; the slice's ECO avoids the route.
- Mutant survivors, all listed: slice 7 (proved equal to the RTL, `make
  prove-mutant`); slice 1 and top 24 (the walker's `halve_owed` reset and
  the kind 6 event decode), which need a full scrub pass at the pins and
  are caught by `make walker-bench`, which the sign-off command's mutant
  check does not run; final slice 24 of `clean-signoff-11` (`t2_lookup |
  t2_walk` stuck at 1 in the in-flight table), which reasoning finds
  unobservable at the pins but no proof or test settles
  (runs/clean-signoff-11.rst).
- The full-rate case, with both readies high, cannot see a missing
  cross-port order guard; the held-ready and mixed-ready cases are the
  check of the order. The cross-port order case takes a slice's decision
  order from the order of its tag returns, which holds only with scrub
  off, no retirement and one lookup per set in flight, as the case keeps
  to. The bridge bench models a fixed delay at one synchronizer input,
  not metastability.
- CI runs `final_workload` at seed 1 only.
- Release 1.0's final top passed its path from the arbiter's
  `fill_ready_reg[3]` to `u_slice3/fill_ready` only with SLVT launch
  registers: the final slice takes 140 ps more behind that pin than the
  base, and the top, placed with the base slice's views, spends 409 ps
  against the 200 ps that the specification gives it
  (runs/final-top-1.rst).

Closed:

- The four fault mends above, each with its bench case, in both
  revisions, signed off at both slices and at the final top in
  `clean-signoff-11`.
- The top's global route: with the trunk's nets on a one-track rule of
  M6 and M7 for the full route (`flow/sabugal_tag/global_route.tcl`,
  `ae1fc44`) it takes under five minutes with no overflow, against 99
  minutes when the router dropped the trunk rule net by net
  (runs/clean-signoff-10.rst); the two tops' detailed routes then peak at
  11 GB and run side by side (`b130ab1`).
- Router violations at the slice edges' unobstructed strips (`120ee10`,
  doc/design_review.rst FP7).
- Top: tag port buffers in the south band and a repeater in the row
  channel under each of the 1,220 row 1 tag outputs; port buffers of the
  other ports at their pins; the `hclk` logic held in the fabric region
  after the tree and the ECO; an ECO on the routed database that uses the
  flow's cells, sizes for setup, mends tag port buffers, far clock leaves
  and hold at kept tag pins, routes nets with violations again, and
  creates again nets that an earlier round left without a route
  (runs/top-eco-rounds.rst).
- Final revision: the patch in eco/, built by make into build/final
  (`make final`), directed cases for each rule of the specification's
  Revisions section, run in sign-off's bench after `corners` and, with
  `final_decay` and `final_workload`, in `make ci` and `make signoff`;
  the final slice and top in the base outline (`[frozen]` pins, pin
  order and outline unchanged); the final top built in the base
  floorplan (doc/integration.rst says why it is a fresh build); sign-off
  configurations derived from the base's (`eco/final_configs.py`);
  hand-off views of both revisions (`make views`) and a summary at the
  end of `make signoff`.

RTL freeze: the RTL in `rtl/` was frozen at commit `2bed0dc`. Two changes
came after it, each for a reason from the review of the first full pass
(doc/design_review.rst, FP3 and FP4): the scrub rate floor (`d4ee367`) and
the arbiter's north-band stage (`ad4f40f`). The four fault mends came
later (`c7b2661`, `993fc39`, `e899494`, `b3f1d23`), in the RTL and in the
final revision's patch alike. The final revision's change is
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
