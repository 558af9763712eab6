# Sabugal-TAG

Sabugal-TAG is the RAS tag manager of an HBM3E memory-side cache, for one
quarter of a stack. Eight hardened `tag_slice` partitions, one per
pseudo-channel, read each set's 256-bit tag block from HBM, correct it under
SEC-DED, decide hit or victim by tree pseudo-LRU with retired ways masked, and
write it back. The top, `sabugal_tag`, steers lookups from two home-agent
ports, merges responses, arbitrates fills, refetches and write-backs onto one
backing-memory port, and exposes RAS state over AHB-Lite. The kit is ASAP7 and
the core clock is 1.0 GHz.

![Placed top: eight slice abstracts in two rows of four, the top's logic in the north band and the channel between rows](doc/images/sabugal_tag_placed.png)

The picture shows the placed top (run `top-place-4`): slices in blue, the
top's standard cells in grey, signal pins in red.

## Targets and results

The testbench, coverage and mutant figures are from `signoff run --only
design,bench,coverage,mutants` on both levels at commit `a01fc42`. The
placement figures are from the runs `slice-place-5` and `top-place-4` in
[runs/](runs/runs.csv), made at commit `dea4d4d`, whose RTL differs from
`a01fc42` only by the index FIFO's equivalent recoding in `2bed0dc`. Placement
figures are at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock
gates, 5% OCV and uncertainty, before the clock tree and with estimated
wires, and the top's use the slice's abstracts from placement, so they are
estimates.

| target | limit | measured | state |
|---|---|---|---|
| lookup rate, two saturated slices (`bench_slice_lookups_per_us`) | at least 500 | 559 | met in the bench |
| hit latency, tag arrival to north pins (`bench_hit_latency_cycles`) | at most 9 | 7 | met in the bench |
| testbench runs passing on RTL | all (12 at most) | 12 of 12 | met |
| RTL line and branch coverage | at least 90% | 98.6% lines, 97.3% branches | met |
| mutants caught, over all modules and in control logic | 26 of 30 and 14 of 20 | slice 26 and 17, top 26 and 15 | met |
| slice cells (plan) | 24,000 | 41,294 synthesized, 40,636 placed | plan corrected to 41,000 |
| top's own cells (plan) | 14,000 | 11,150 synthesized, 13,302 placed | below plan |
| setup slack at placement, slice | at least -50 ps (trial target) | +63.6 ps | met |
| setup slack at placement, top | at least -50 ps (trial target) | +6.6 ps | met |
| setup and hold at sign-off, every mode and corner | 0 ps | not routed | open |
| slice utilization, routed | 50% | 45.2% placed | open |
| SLVT share | at most 35% | 14.7% slice, 11.7% top (placed) | met at placement |
| insertion delay and skew | 600 ps, 100 ps | no clock tree yet | open |
| static IR drop | 1% slice, 2% top | not run | open |
| DRC, LVS, antennas | none | not routed | open |
| outline | near 2.5:1 | 656.1 x 260.28 um, 2.52:1 | met |


## Status

The block is **not signed off**. No level has a routed database, so no full
`signoff run` has been made.

Closed:

- Specification, interface and design review notes (doc/), with the design
  review's ten cases and the five cases of the second review each covered by
  a named run.
- Python reference model with 528 decision vectors, and two Murphi models
  that pass (`make model`: 5.2 and 3.2 million states). The message model
  found that a NO_WAY response could overtake its retired-way WRITEBACK,
  which the RTL now prevents.
- Full RTL of both levels at full size (`IFT_DEPTH` 40, chosen in the
  specification's section Sizes), and a self-checking testbench whose twelve
  runs pass on the RTL and catch 26 of 30 mutants at each level.
- Constraints by mode, flow through detailed placement of both levels, the
  slice's abstracts, `signoff run --early` on both levels, the floorplan and
  scan target check, and CI.

Open:

- Mutants that still survive (4 of 30 at each level, listed in
  [runs/mutants-2.rst](runs/mutants-2.rst)): among them the retirement
  queue's free-slot pick and the slice reset synchronizer's release cycle,
  which the interface does not state precisely enough to test.
- Scan chains are swapped in but not stitched, and the shift simulation is
  not written.
- Clock trees, routing, GDS, the full `signoff run` at each level, flat
  timing across the hierarchy, IR drop, DRC and LVS, the four-state
  simulation, and the final revision with predictive retirement.
- The scrub walker only reads in cycles with no lookup waiting, so under
  saturated lookups it does not advance. This keeps the lookup rate but
  leaves the scrub rate without a floor.
- The slice is 72% larger than planned (41,000 cells against 24,000), so its
  outline is 149.04 x 110.16 um instead of 120 x 89 um.
- The testbench does not reach event kind 6 (a scrub pass is over a million
  sets), and does not check the port turn of two lookups of one slice in one
  cycle or the error log's choice among slices reporting in one cycle.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file |
| `tb/` | self-checking testbench `sabugal_tag_tb` |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/cases/` | generated decision vectors replayed by the testbench |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl library and per-level flow settings for OpenROAD-flow-scripts |
| `scripts/` | own checks and the layout picture |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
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
| `make ci` | the test command (about 15 minutes): model tests, function checks of both levels, the slice flow through global placement with its constraint and floorplan checks, early constraint checks of both levels |
| `make place` | both levels through detailed placement, with the slice views for the top |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make picture` | the layout picture above |
