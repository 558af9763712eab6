final-slice-2: the final slice with a fanout limit, signed off
==============================================================

The final revision's slice rebuilt from resize with repair holding fanout
to 24 (final-slice-1 records why), at commit 1be1b3f, eight threads, and
the routed-database ECO at 23c85bf. Its sign-off run,
``signoff run signoff/tag_slice_final.toml --record``, ended in SIGNOFF
PASS.

Flow
----

============================== ===================================
step                           result
============================== ===================================
resize                         426 fanout violations, 696 buffers
global route                   no overflow
detailed route                 0 violations; 19.0 GB
final report, before the ECOs  setup -9.2 ps
threshold-voltage ECO          setup +11.2 ps
hold, slew and capacitance     4 buffers in 3 nets, 2 resized
ECO                            cells; 9 nets routed again, 0
                               violations
final report                   setup +3.8 ps, no slew, capacitance
                               or hold miss
============================== ===================================

The ECO's first run was held until the base top had finished routing, to
keep memory (19 GB for the slice's router) within the machine, and then
stopped after routing at an estimate from the incremental global routes
(23c85bf removed it). Its second run ran to the end.

Sign-off
--------

=============================== ================= ==================
figure                          base              final
                                (slice-signoff-3)
=============================== ================= ==================
verdict                         PASS              PASS
setup, SS                       +11.7 ps          +3.8 ps
hold, FF                        +10.3 ps          +6.3 ps
cell area                       6,750 um2         6,942 um2
utilization (cells over core    49.4%             50.8%
less SRAMs)
cells at synthesis              41,238            42,518
clock arrival, skew             209.6 ps,         208.4 ps,
                                21.6 ps           26.0 ps
power                           36.56 mW          36.75 mW
static IR drop                  0.86%             0.56%
lines, branches covered         99.3%, 98.1%      99.3%, 98.2%
mutants caught (all, control)   93.3%, 95.0%      93.3%, 95.0%
lookup rate                     534.3 per us      534.3 per us
frozen pins, pin order, outline -                 0 changes
=============================== ================= ==================

The final slice is 50.8% full against the plan's 54%, because the patch
adds 3% of the slice's cells rather than the 8% that the requirements
foresaw. The bench's final cases ran in one run after ``corners``
(``eco/final_configs.py``), since sign-off takes at most twelve runs.
