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

Base slice: sign-off run `slice-signoff-3` (SIGNOFF PASS) on `slice-route-4`,
commit `b5bf44d`. Final slice: `final-slice-signoff-1` (SIGNOFF PASS) on
`final-slice-2`, commit `2863f8e`. Base top: `top-signoff-6` (SIGNOFF FAIL,
two small misses) on `top-route-6`, commit `5b758d1`; the own checks ran on
the same database. The final top and a further ECO round of the base top
are in sign-off as this is written (see Status). Runs are listed in
[runs/runs.csv](runs/runs.csv), each with a record in runs/.

| target | limit | base | final | state |
|---|---|---|---|---|
| lookup rate, two saturated slices, scrub floor on (`bench_slice_lookups_per_us`) | at least 500 | 534.3 | 534.3; with a walk running 514.2 to 528.8 (runs/final-bench-1.rst) | met |
| hit latency (`bench_hit_latency_cycles`) | at most 9 | 7 | 7 | met |
| RTL coverage, slice run (lines, branches) | at least 90% | 99.3%, 98.1% | 99.3%, 98.2% | met |
| mutants caught, slice (all, control) | as sign-off asks | 93.3%, 95.0% | 93.3%, 95.0% | met |
| slice setup and hold, SS/TT/FF | 0 ps | +11.7 ps, +10.3 ps | +3.8 ps, +6.3 ps | met |
| slice utilization (cells over core less SRAMs) | 50% base, 54% final | 49.4% | 50.8% | base met; final below plan, since the patch adds 3% of cells, not 8% |
| slice outline and pins | 16,420 um2; final as base | 16,418 um2 | 16,418 um2; `[frozen]` pins, order, outline: 0 changes | met |
| slice clock tree at SS (arrival, skew) | 240 ps | 209.6 ps, 21.6 ps | 208.4 ps, 26.0 ps | met |
| slice static IR drop | 1% | 0.86% | 0.56% | met |
| slice DRC, LVS, router | none | clean | clean | met |
| top setup and hold, func and shift, SS/TT/FF | 0 ps | +13.7 ps, +5.2 ps | in sign-off | base met |
| top clock slew at TT | 60 ps | 63.3 ps on 2 gated registers | in sign-off | base missed |
| top slew and capacitance | Liberty and 320 ps | 1 pin at 324 ps | in sign-off | base missed |
| top DRC, LVS, router, grid | none | clean | in sign-off | base met |
| top static IR drop | 2% | 1.53% | in sign-off | base met |
| top power, TT | no limit of its own | 301.6 mW | in sign-off | - |
| insertion and skew over both levels (flat, SS) | 600 ps, 100 ps | 601.5 ps, 112.5 ps | not yet run | missed |
| flat setup over both levels, SS | 0 ps | -22.4 ps at `u_slice3/u_out.fill_set[6]` | not yet run | missed |
| top clock trunk to the slice pins (flat, SS) | 280 ps | 353.5 to 364.4 ps | not yet run | missed |
| scan shift through every chain | all | 4 of 4 (slice), 36 of 36 (top) | not yet run | base met |
| four-state reset check | no unknown control output | passes | not yet run | base met |
| SLVT share | at most 35% | slice 11.1%, top 8.3% | not yet run | base met |
| top outline | at most 176,100 um2, near 2.5:1 | 656.1 x 268.38 um, 176,084 um2 | same floorplan scripts, `[frozen]` in its configuration | met |

## Status

The block is **not signed off**, and release 1.0 is not made.

- `tag_slice`, base: SIGNOFF PASS (`slice-signoff-3`).
- `tag_slice`, final: SIGNOFF PASS (`final-slice-signoff-1`), in the base
  outline and pins.
- `sabugal_tag`, base: SIGNOFF FAIL in `top-signoff-6`, on clock slew at
  TT (63.3 ps on two gated registers of `u_cfg_bridge`, 59 and 74 um from
  their leaf buffer) and one pin over the slew limit (324 ps at a row 1
  band buffer). Everything else passes, grid, IR, router, DRC and LVS
  included. A further ECO round gives such registers a leaf buffer of their
  own and swaps the band buffer's repeater; its sign-off is running.
- `sabugal_tag`, final: built in the base's floorplan, its ECOs done; its
  sign-off is running.

Open:

- Flat insertion over both levels at SS: 601.5 ps against 600, skew
  112.5 ps against 100, and flat setup -22.4 ps at
  `u_slice3/u_out.fill_set[6]` (top-route-6), where the slice's timing view
  gives the pin 22 ps more room than the flat netlist. The trunk reaches the
  slice pins in 353.5 to 364.4 ps against its 280 ps budget. Five trunk
  structures have missed the budget; the trunk check fails on node nets
  below M6 and 9.1% apart in length. Both rows are in
  [signoff/pending](signoff/pending).
- The final revision's own checks, hand-off views (`make views`), the
  revision comparison (`make compare-revisions`) and release 1.0.
- `make signoff` has not been run from a clean checkout to the end; its
  steps were run one by one.
- Mutants: slice 28 of 30 and top 27 of 30 killed (runs/mutants-3.rst).

Closed in this work:

- Top: tag port buffers in the south band and a repeater in the row
  channel under each row 1 tag output; port buffers of the other ports at
  their pins; the `hclk` logic held in the fabric region after the tree
  and the ECO (floorplan check passes at the final database); the ECO on
  the routed database uses the flow's cells, sizes for setup, mends tag
  port buffers and far clock leaves, and routes nets with violations again.
  Router, DRC, LVS, grid and IR now pass at the top.
- Final revision: the patch (`eco/`), its make targets (`make final`,
  `make final-bench`, `make final-model`), directed cases for every rule
  of the specification's Revisions section (runs/final-slice-2.rst lists
  the bench), the final slice signed off, the final top built in the base
  floorplan, sign-off configurations derived from the base's with
  `[frozen]` tables (`eco/final_configs.py`), hand-off views (`views.mk`)
  and a summary target.

RTL freeze: the RTL in `rtl/` was frozen at commit `2bed0dc`. Two changes
came after it, each for a reason from the review of the first full pass
(doc/design_review.rst, FP3 and FP4): the scrub rate floor (`d4ee367`) and
the arbiter's north-band stage (`ad4f40f`).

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
| `make ci` | the test command (about 15 minutes): model tests, function checks of both levels, the slice flow through global placement with its constraint and floorplan checks, early constraint checks of both levels |
| `make place` | both levels through detailed placement, with the slice views for the top |
| `make route` | both levels to GDS (`REVISION=base` or `final`), each routed database mended by the threshold-voltage ECO and the hold, slew, capacitance, setup and clock-leaf ECO; the slice's views from its final database |
| `make signoff` | both revisions of both levels from a clean checkout to GDS, `signoff run` on each configuration, the hand-off views, the own checks, the revision comparison and a summary (hours, outside CI) |
| `make final` | the final revision's tree in build/final (`eco/apply.sh`) and the check of its generated sign-off configurations |
| `make final-bench`, `make final-model` | the final revision's directed cases one by one, and its reference model and Murphi pipeline model |
| `make views` | the hand-off views of both revisions (`views.mk`): GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, and a manifest |
| `make check-floorplan`, `make check-trunk`, `make vt-share`, `make scan-shift`, `make flat-timing`, `make reset-xcheck`, `make compare-revisions` | the project's own checks |
| `make power-sources`, `make ir-estimate` | the top's supply feed points, and its grid's drop at floorplan with the slices' power |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make picture` | the layout pictures above |
