# Sabugal-TAG

Sabugal-TAG is the RAS tag manager of an HBM3E memory-side cache, for one
quarter of a stack. Eight hardened `tag_slice` partitions, one per
pseudo-channel, read each set's 256-bit tag block from HBM, correct it under
SEC-DED, decide hit or victim by tree pseudo-LRU with retired ways masked, and
write it back. The top, `sabugal_tag`, steers lookups from two home-agent
ports, merges responses, arbitrates fills, refetches and write-backs onto one
backing-memory port, and exposes RAS state over AHB-Lite. The kit is ASAP7 and
the core clock is 1.0 GHz.

![Routed top: eight slices in two rows of four, the top's cells and fill in the west band, the north band and the channel between the rows](doc/images/sabugal_tag_routed.png)

The picture shows the routed top (run `top-route-2`): slices in blue, the
top's cells with fill in grey, signal pins in red.

## Targets and results

The slice's figures are from its full sign-off run `slice-signoff-1`
(`signoff run signoff/tag_slice.toml`, SIGNOFF PASS) on the routed database
of run `slice-route-2`, at commit `243ef4f`. The top's are from its routed
database of run `top-route-2` (commit `c909e1c`) and the sign-off run
`top-signoff-2` on it; flat timing is `scripts/flat_timing.tcl` on both
routed netlists and their SPEF. Runs are listed in
[runs/runs.csv](runs/runs.csv), with a record of each.

| target | limit | measured | state |
|---|---|---|---|
| lookup rate, two saturated slices (`bench_slice_lookups_per_us`) | at least 500 | 559 | met (RTL and netlists) |
| hit latency, tag arrival to north pins (`bench_hit_latency_cycles`) | at most 9 | 7 | met |
| RTL line and branch coverage (slice run) | at least 90% | 99.3% lines, 98.1% branches | met |
| mutants caught, all and control logic (slice run) | 26 of 30, 14 of 20 | 86.7%, 85.0% | met |
| slice setup and hold, func and shift, SS/TT/FF | 0 ps | setup +1.3 ps (SS), hold +8.9 ps (FF) | met |
| slice cell area and utilization (cells over core less SRAMs) | 50% | 6,630 um2, 48.6% | met |
| slice clock tree (arrival at SS, skew) | 280 ps before derate | 213 ps mean, 19.9 ps skew | met |
| slice static IR drop | 1% | 0.71% (VSS), 0.62% (VDD) | met |
| slice DRC, LVS, router | none | 0, clean, 0 | met |
| top setup and hold, func and shift | 0 ps | setup -546 ps (SS), hold -193 ps (FF) | missed |
| top port skew and clock slew | 50 ps, 60 ps | 173 ps, 234 ps | missed |
| insertion delay and skew over both levels (flat, SS) | 600 ps, 100 ps | 865.7 ps, 314.4 ps; trunk 345 to 432 ps against 220 | missed |
| top static IR drop | 2% | not computed (see Status) | open |
| top LVS, antennas | none | clean, none | met |
| top DRC | none | not judged (deck unfinished, `top-signoff-2`) | open |
| top router violations | none | 1 (M2 spacing) | missed |
| SLVT share | at most 35% | slice 13.0%, top 9.9% (routed) | met |
| outline | near 2.5:1 | 656.1 x 260.28 um, 2.52:1 | met |

## Status

The block is **not signed off**. `tag_slice` gives SIGNOFF PASS
(`slice-signoff-1`). The top, `sabugal_tag`, is routed to GDS (`top-route-2`)
and its sign-off run (`top-signoff-2`) fails on timing, clock skew and slew,
electrical limits, one router violation, power and IR; each miss stands in
[signoff/pending](signoff/pending) with its figure and reason. Most of the
top's misses come from the stock clock tree, which puts the clock gates on
the slices' macro net and reaches the slice pins in 345 to 432 ps.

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
  (`make scan-shift`) passes on both routed netlists (4 of 4 slice chains,
  36 of 36 top chains), and fails on a cut chain.
- The slice routed to GDS (`slice-route-2`) and signed off
  (`slice-signoff-1`), with its SRAM clock pins on the register tree and
  views written from the routed database, one session a corner.
- Own checks, each seen to fail on a bad input: floorplan and scan targets
  with a chain trace (`make check-floorplan`, passes on the routed slice),
  SLVT share (`make vt-share`), four-state reset simulation
  (`make reset-xcheck`, passes), scan shift simulation, and the flat-timing
  script (`make flat-timing`).

Open:

- The top's clock tree: an own trunk from `clk` to the eight slice pins
  (345 to 432 ps now, budget 220 ps) and the clock gates' clock pins moved
  onto the register tree, as done for the slice's SRAMs. Until then the top
  misses setup, hold, port skew and clock slew, and flat timing reads
  865.7 ps insertion and 314.4 ps skew (runs/top-route-2.rst).
- Repair after global routing is skipped on the top, so 167 pins exceed the
  slew limit, and the long scan input nets to the slices are unbuffered.
- One M2 spacing violation in the top, for an ECO on the routed database.
- Power and IR at the top do not run: the top's limits count the SRAMs'
  power, but the SRAMs lie inside the slices, and sign-off accepts that
  figure only for macros of the top's own layout.
- The top's netlist runs with one random start state (seed3) fail the reset
  check at the second edge, because the slices run as RTL there and their
  synchronizers see no falling edge of a reset held low from power-on.
- `make signoff` is written but has not been run from a clean checkout to
  the end; its steps were run one by one in this work.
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
