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

The slice's figures are from its full sign-off run `slice-signoff-1`
(`signoff run signoff/tag_slice.toml`, SIGNOFF PASS) on the routed database
of run `slice-route-2`, at commit `243ef4f`. The top has no routed database
yet: its figures are from placement (`top-place-4`, commit `dea4d4d`) and
from the stopped run `top-route-1` (commit `243ef4f`), with estimated wires
and the slice's abstracts, so they are estimates. Runs are listed in
[runs/runs.csv](runs/runs.csv), with a record of each.

| target | limit | measured | state |
|---|---|---|---|
| lookup rate, two saturated slices (`bench_slice_lookups_per_us`) | at least 500 | 559 | met (RTL and netlist) |
| hit latency, tag arrival to north pins (`bench_hit_latency_cycles`) | at most 9 | 7 | met |
| RTL line and branch coverage (slice run) | at least 90% | 99.3% lines, 98.1% branches | met |
| mutants caught, all and control logic (slice run) | 26 of 30, 14 of 20 | 86.7%, 85.0% | met |
| slice setup and hold, func and shift, SS/TT/FF | 0 ps | setup +1.3 ps (SS), hold +8.9 ps (FF) | met |
| slice cell area and utilization (cells over core less SRAMs) | 50% | 6,630 um2, 48.6% | met |
| slice clock tree (arrival at SS, skew) | 280 ps before derate | 213 ps mean, 19.9 ps skew | met |
| slice static IR drop | 1% | 0.71% (VSS), 0.62% (VDD) | met |
| slice DRC, LVS, router | none | 0, clean, 0 | met |
| SLVT share | at most 35% | slice 13.0% (routed), top 11.6% (placed, top-route-1) | met in the slice |
| top setup and hold, every mode and corner | 0 ps | not routed; after the stock tree -241.5 ps setup, -160.6 ps hold | open |
| insertion delay and skew over both levels | 600 ps, 100 ps | stock top tree: slice pins at 445 to 500 ps, so about 770 ps | open |
| top static IR drop | 2% | not run | open |
| top DRC, LVS, antennas | none | not routed | open |
| outline | near 2.5:1 | 656.1 x 260.28 um, 2.52:1 | met |

## Status

The block is **not signed off**. `tag_slice` gives SIGNOFF PASS
(`slice-signoff-1`). The top, `sabugal_tag`, has no routed database, so its
first sign-off run (`top-signoff-1`) passes lock, size, design, bench,
coverage, mutants and goals and fails every check that needs the layout;
each of those stands in [signoff/pending](signoff/pending) with its reason.

RTL freeze: the RTL in `rtl/` is frozen as of commit `2bed0dc` and is
unchanged since. Later RTL changes need a reason from a report, a review or
a failing test.

Closed:

- Specification, interface and design review notes (doc/), with the design
  review's ten cases and the five cases of the second review each covered by
  a named run.
- Python reference model with 528 decision vectors, and two Murphi models
  that pass (`make model`).
- Full RTL of both levels and a self-checking testbench whose twelve runs
  pass on the RTL and on the slice's netlists (gate-level runs with random,
  all-one and seeded starting values).
- Scan: flops swapped after floorplan and stitched by location after global
  placement (`flow/lib/scan_stitch.tcl`): four chains a slice, three `clk`
  chains and one `hclk` chain in the top, no chain changing clock and no
  synchronizer first stage on a chain. The shift simulation
  (`make scan-shift`) passes on the routed slice netlist (4 of 4 chains) and
  on the stitched, placed top (36 of 36), and fails on a cut chain.
- The slice routed to GDS (`slice-route-2`) and signed off
  (`slice-signoff-1`), with its SRAM clock pins on the register tree and
  views written from the routed database, one session a corner.
- Own checks, each seen to fail on a bad input: floorplan and scan targets
  with a chain trace (`make check-floorplan`, passes on the routed slice),
  SLVT share (`make vt-share`), four-state reset simulation
  (`make reset-xcheck`, passes), scan shift simulation, and the flat-timing
  script (`make flat-timing`).

Open:

- The top: global routing overflows on row 1's tag nets, which the router
  guides along M5 over row 0 where the slice abstract blocks it, and the
  stock tree misses the trunk budget (445 to 500 ps to the slice pins
  against 220 ps) and leaves the clock-gated branches unbalanced. Diagnosis
  and the planned fixes are in [runs/top-route-1.rst](runs/top-route-1.rst).
  Until then the top has no GDS, views, full sign-off run, IR figure, flat
  timing on routed parasitics, or shift simulation of its routed netlist.
- `make signoff` is written but has not yet run to the end, since the top
  does not route.
- The slice's setup slack at SS is only 1.3 ps at sign-off.
- The final revision with predictive retirement.
- Mutants that survive (listed in the slice run's notes and in
  [runs/mutants-2.rst](runs/mutants-2.rst)), among them the slice reset
  synchronizer's release cycle, which the interface does not state precisely
  enough to test.
- The scrub walker reads only in cycles with no lookup waiting, so its rate
  has no floor under saturated lookups.
- The kit's SRAM model writes the new word ORed with the old one, so in a
  four-state simulation a cleared SRAM still reads unknown. The reset check
  passes only because nothing reads the SRAMs before it ends.
- The flow's constraints (not sign-off's) give the scan ports a multicycle
  path of ten core cycles inside `clk`, from the 10 ns shift clock. No proof
  or testbench assertion covers it yet; the shift simulation is zero-delay.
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
| `make route` | both levels to GDS, the slice's views from its routed database |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the own checks (hours, outside CI) |
| `make check-floorplan`, `make vt-share`, `make scan-shift`, `make flat-timing`, `make reset-xcheck` | the project's own checks |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make picture` | the layout picture above |
