clean-signoff-10: make signoff from a clean clone with the mended RTL
====================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from 23:17 on 2026-12-25 in a
fresh clone at ``ebad14d``, with an empty build folder, on a host of 15
cores and 47 GB. The host of clean-signoff-9 had stopped and its build
folder was lost, so every level of both revisions is built here from
synthesis. This is a clean run: no step was run by hand and no file
changed in the clone while it ran.

Slices
------

Both slices were placed by 23:41, and their detailed routes (two at once,
8 threads each, about 33 GB together) ended with no violation at 01:15.
Both passed sign-off, with the same figures as clean-signoff-8 and
clean-signoff-9 (``scripts/signoff_summary.py`` on the two sign-off
folders):

========================== ============================= =============================
figure                     base                          final
========================== ============================= =============================
verdict                    SIGNOFF PASS, 29 passed       SIGNOFF PASS, 30 passed
setup, hold (worst)        +14.9 ps, +9.1 ps             +18.8 ps, +9.9 ps
static IR drop             0.80%                         0.63%
utilization                56.5%                         57.6%
mutants                    93.3%                         93.3%
bench lookups per us       534.3                         534.3
========================== ============================= =============================

The base slice's verdict came at 02:06 and the final's at 03:01
(its sign-off ran beside both tops' global routes).

Tops
----

The slices' views were written at 01:35, and both tops were placed and
their trees built by 02:07, as in clean-signoff-9 (legalized HPWL
802,161 um base). Their global routes took 4,798 s (base) and 4,621 s
(final), 99 and 96 minutes with the repairs after them, against about 55
minutes in clean-signoff-9 on the other host, and ended with the same
routes as there (no overflow; 913,895 and 915,003 um) after dropping the
trunk's non-default rule on six nets each (GRT-0273). The final top's
detailed route began at about 03:47 and had left 9,869 violations after
its first iteration, as in clean-signoff-9; the base top's waited for the
router.

The run stopped
~~~~~~~~~~~~~~~

At 04:30 the run was stopped (``make signoff`` and its children, by
process group). By then it could not reach either top's sign-off in the
time the host stays up for one run: the base top's detailed route could start only after the
final's (the router lock), each took 37 to 42 minutes in
clean-signoff-9, the final top's ECO rounds would then wait for the base
top's route, and a top's sign-off takes about an hour. The slices'
results above stand; no top was routed.

Global routing without the trunk rule (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route is most of the top's time before detailed routing. Its
log shows why: the router began its extra iterations with the trunk's
rule on 19 nets, counted one of them as far more than a gcell holds
(``congestion-5.rpt``, base)::

   srcs: net:clktrunk_row_half1_clk
   comment: capacity:21 usage:400 overflow:379
   bbox = (501.6000, 127.6800) - (502.1700, 128.2500) on Layer -

and then dropped the rule one net at a time, starting its 30 extra
iterations over after each (seven series of iterations, 178 iteration
lines in the base log). The rule is 0.16 um wide at 0.128 um spacing on
M6 and M7 (``flow/sabugal_tag/clock_trunk.tcl``), about 4.5 tracks of
0.064 um, not 400. OpenROAD's issues #8466 and #11000 describe the
restarts; the fix (pull request #11021) is not in this build, whose
``global_route`` has no option to bound them.

Trials on clean-signoff-10's ``4_cts.odb`` of each top, each the flow's
``do-5_1_grt`` step with a PRE_GLOBAL_ROUTE_TCL on make's command line,
in a folder of its own under /var/cache (3 or 4 threads):

- "rule off": the rule taken off all 19 nets for the whole step;
- "off, back": the rule taken off for the full global route only and
  put back on the same nets as soon as it ends, before the estimates and
  repairs;
- "clock range": as "off, back", with ``set_routing_layers -clock M6-M7``
  for that route. It gave the same routes as "off, back" to the last
  track (1,496,049 of usage, 907,872 um), so the clock layer range does
  not hold these nets;
- "one track": ``flow/sabugal_tag/global_route.tcl``, the nets on a rule
  of one track (0.032 um wide at 0.032 um spacing) on M6 and M7 for the
  full route, and their own rule put back as soon as it ends.

Base top:

========================== =========== =========== =========== ===========
figure                     flow        rule off    off, back   one track
========================== =========== =========== =========== ===========
global_route               4,798 s     90 s        110 s       96 s
rule dropped (GRT-0273)    6 nets      -           -           none
overflow at the end        0           0           0           0
wire (GRT-0018)            913,895 um  907,872 um  907,872 um  907,882 um
setup after the repairs    -1.2 ps     -8.9 ps     -3.6 ps     -10.3 ps
hold after the repairs     +15.0 ps    -5.8 ps     -9.7 ps     +15.0 ps
========================== =========== =========== =========== ===========

Final top:

========================== =========== =========== ===========
figure                     flow        off, back   one track
========================== =========== =========== ===========
global_route               4,621 s     105 s       93 s
overflow at the end        0           0           0
wire (GRT-0018)            915,003 um  910,023 um  910,036 um
setup after the repairs    +0.0 ps     -8.5 ps     +0.3 ps
hold after the repairs     +15.0 ps    -2.4 ps     +15.0 ps
========================== =========== =========== ===========

With no rule, the trunk ran partly on M2 to M5 (guides of
``clktrunk_row_clk``: 76 um on M4; of ``clktrunk_row_half0_clk``: 54 um
on M2 to M4), where the flow's guides keep it on M6 and M7; the slices'
clock came later through the longer, more resistive wire, and the worst
hold after the repairs was at a kept tag net, ``tag_rd_ready[0]`` into
``u_slice0`` (-9.7 ps base), which those repairs do not touch. With the
one-track rule the trunk stays on M6 and M7 (``clktrunk_row_clk`` 329 um
on M6 and 16 um on M7, against 325 um on M6 in the flow) and hold after
the repairs is as in the flow. The base top's worst setup path after the
repairs is then the two-port response path, ``ha1_rsp_ready`` to
``u_response_order.port_reg[26]`` (-10.3 ps against -1.2 ps in the
flow), which the routed top's threshold-voltage swaps are there to take.
The whole step took 820 s (base, 3 threads) and 621 s (final, 4 threads),
against about 6,000 s.

The flow takes the one-track hook as its PRE_GLOBAL_ROUTE_TCL
(``flow/sabugal_tag/config.mk``). Its base top's detailed route (the
flow's ``do-5_2_route``, 8 threads, from the trial's ``5_1_grt.odb``)
ended with no violation (8,364, 952, 622, 13 and 0 after its five
iterations) in 4,956 s (82.6 minutes, the first two iterations 36 minutes
each), with a peak of 10.6 GB. The first iterations ran beside the final
top's global-route trial (4 threads), on a host where the flow's own
global routes took 99 minutes against about 55 in clean-signoff-9;
clean-signoff-9's base top routed in 42 minutes at a peak of 32.0 GB on
the host before. This route went no further: no ECO round, report or
sign-off ran on it.

Not run
-------

Neither top was detailed-routed, ECO'd or signed off in this run; the
tops' hand-off views, own checks, the revision comparison and the summary
did not run. No row of runs/signoff.csv was renewed. The trials above were
run outside the make, on copies of this run's databases; no top routed
with the one-track hook has been through the ECO rounds or sign-off.
