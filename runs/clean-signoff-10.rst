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
session). By then it could not reach either top's sign-off within this
host's session: the base top's detailed route could start only after the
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

Two trials on clean-signoff-10's base ``4_cts.odb``, each the flow's
``do-5_1_grt`` step in a folder of its own under /var/cache:

========================== =============== =============== ===============
figure                     flow            rule off        rule off, back
========================== =============== =============== ===============
global_route               4,798 s         90 s            110 s
overflow at the end        0               0               0
wire (GRT-0018)            913,895 um      907,872 um      907,872 um
setup after the repairs    -1.2 ps         -8.9 ps         -3.6 ps
hold after the repairs     +15.0 ps        -5.8 ps         -9.7 ps
========================== =============== =============== ===============

"Rule off" took the rule off all 19 nets for the whole step. "Rule off,
back" is ``flow/sabugal_tag/global_route.tcl`` as PRE_GLOBAL_ROUTE_TCL
(on make's command line; the flow does not use it): the full global
route runs with the rule off and the rule is put back on the same nets as
soon as it ends, before the estimates and repairs. The whole step took
755 s with 4 threads, against about 6,000 s. Its worst hold after the
repairs is at a kept tag net, ``tag_rd_ready[0]`` into ``u_slice0``
(-9.7 ps), which the repairs after global routing do not touch and the
top's ECO mends with a buffer beside the slice pin (``eeee7dd``); the
clock reaches ``u_slice0/clk`` through ``clktrunk_row`` with 38 ps of
wire delay on that path's corner, so the trunk's global route, and with
it the slices' clock arrival, differ from the flow's. Whether the routed
top keeps its timing, its trunk check and its port skew is not known
until it is routed and signed off.

DETAILED

Not run
-------

Neither top was detailed-routed, ECO'd or signed off in this run; the
tops' hand-off views, own checks, the revision comparison and the summary
did not run. No row of runs/signoff.csv was renewed. The trials above were
run outside the make, on copies of this run's databases, and they are not
a change of the flow.
