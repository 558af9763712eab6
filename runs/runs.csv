run,date,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,utilization %,cells
slice-synth-1,2026-12-20,80e205e,tag_slice,synthesis,-,-,-,-,-,5590,-,40713
slice-place-1,2026-12-20,80e205e,tag_slice,detailed placement,74.7,0.0,-17.9,-,-,6081,44.5,39698
slice-place-2,2026-12-20,80e205e,tag_slice,detailed placement,74.7,0.0,-17.9,-,-,6081,44.5,39698
top-place-1,2026-12-20,80e205e,sabugal_tag,detailed placement,-103.9,-495.9,-0.5,-,-,1991,5.6,13350
slice-place-3,2026-12-20,uncommitted,tag_slice,detailed placement,79.3,0.0,-17.8,-,-,6052,44.3,39253
top-place-2,2026-12-20,uncommitted,sabugal_tag,detailed placement,-38.1,-59.2,-0.5,-,-,2002,5.6,13370
ci-1,2026-12-20,1410baf,tag_slice,global placement,-,-,-,-,-,-,-,-
slice-place-4,2026-12-20,1410baf,tag_slice,detailed placement,48.9,0.0,-17.8,-,-,6201,45.4,40766
top-place-3,2026-12-20,1410baf,sabugal_tag,detailed placement,-25.1,-25.1,-0.4,-,-,1991,5.6,13369
slice-cts-1,2026-12-20,1410baf,tag_slice,clock tree,19.6,0.0,14.6,-,-,6550,48.0,43138
slice-place-5,2026-12-20,26ea233,tag_slice,detailed placement,63.6,0.0,-17.9,-,-,6179,45.2,40636
top-place-4,2026-12-20,26ea233,sabugal_tag,detailed placement,6.6,0.0,-0.5,-,-,1984,5.6,13302
mutants-1,2026-12-20,2bed0dc,both,mutant check,-,-,-,-,-,-,-,-
mutants-2,2026-12-20,a01fc42,both,mutant check,-,-,-,-,-,-,-,-
slice-route-1,2026-12-20,dea4d4d,tag_slice,detailed route (stopped),-,-,-,0,9589,-,-,-
top-cts-1,2026-12-20,uncommitted,sabugal_tag,clock tree (stopped),-14264.9,-,-11056.1,-,-,-,-,-
slice-route-2,2026-12-20,b304d79,tag_slice,GDS,50.4,0.0,14.9,0,0,6630,48.6,44636
top-route-1,2026-12-20,243ef4f,sabugal_tag,global route (stopped),-241.5,-12352.9,-160.6,487101,-,-,-,-
top-signoff-1,2026-12-20,c6a3b57,sabugal_tag,sign-off (no routed database),-,-,-,-,-,-,-,-
top-route-2,2026-12-21,a2658ff,sabugal_tag,GDS,-119.3,-8728.2,-188.2,0,1,2492,-,18527
top-cts-2,2026-12-21,uncommitted,sabugal_tag,clock tree (trunk1),-70.8,-1087.6,-167.3,-,-,-,-,-
top-cts-3,2026-12-21,uncommitted,sabugal_tag,clock tree (trunk2),-13.0,-13.0,-26.3,-,-,-,-,-
top-cts-4,2026-12-21,uncommitted,sabugal_tag,clock tree (trunk3),0.2,0.0,-31.8,-,-,-,-,-
top-grt-1,2026-12-21,652bd3b,sabugal_tag,global route (trunk4; hold loop stopped),0.5,0.0,-70.9,0,-,-,-,-
slice-route-3,2026-12-21,652bd3b,tag_slice,GDS (with VT ECO),22.9,0.0,8.9,0,0,6746,49.4,46227
slice-signoff-2,2026-12-21,652bd3b,tag_slice,sign-off (PASS),22.9,0.0,7.6,0,0,6746,49.4,46227
top-route-3a,2026-12-21,d052b62,sabugal_tag,global route (failed: GRT-0183),4.5,0.0,15.0,181,-,-,-,-
top-route-3,2026-12-21,5c3c748,sabugal_tag,GDS,-128.0,-2114.9,-26.5,0,1,2334,-,15938
top-signoff-3,2026-12-21,5c3c748,sabugal_tag,sign-off (FAIL),-128.0,-2115.0,-18.9,0,1,2334,-,15938
top-route-3-eco,2026-12-21,uncommitted,sabugal_tag,GDS (VT ECO),-22.4,-73.1,-27.4,0,1,-,-,15938
top-signoff-4,2026-12-21,a604bf2,sabugal_tag,sign-off (OPEN),-22.4,-73.1,-18.9,0,1,2334,-,15938
slice-route-4,2026-12-21,5c65366,tag_slice,GDS (VT ECO swapped none),61.6,0.0,14.8,0,0,6750,49.4,46793
slice-signoff-3a,2026-12-21,5c65366,tag_slice,sign-off (FAIL: one pin over capacitance at FF),11.7,0.0,10.3,0,0,6750,49.4,46793
slice-route-4-eco,2026-12-21,b5bf44d,tag_slice,GDS (hold/slew/cap ECO: one buffer),61.6,0.0,14.8,0,0,6750,49.4,46794
slice-signoff-3,2026-12-21,b5bf44d,tag_slice,sign-off (PASS),11.7,0.0,10.3,0,0,6750,49.4,46794
top-grt-2a,2026-12-21,1906ef7,sabugal_tag,global route (failed: GRT-0116; early slice views),-,-,-,392,-,-,-,-
top-grt-2,2026-12-21,5200272,sabugal_tag,global route (early slice views),-54.6,-54.6,15.0,0,-,-,-,-
top-route-5,2026-12-21,5200272,sabugal_tag,GDS (VT ECO 89 swaps; hold/slew ECO 61 buffers),-36.8,-36.8,5.8,0,3,2984,-,22278
top-signoff-5,2026-12-21,12d03ad,sabugal_tag,sign-off (FAIL),6.3,0.0,1.0,0,9,2984,-,22278
final-slice-1,2026-12-21,c140c15,tag_slice (final),routed (stopped: setup -115.8 ps on one 142-load net),-82.7,-4612.5,6.7,0,0,-,-,-
final-slice-2,2026-12-21,1be1b3f,tag_slice (final),GDS (VT ECO; hold/slew ECO 4 buffers),3.8,0.0,6.3,0,0,6942,50.8,48572
final-slice-signoff-1,2026-12-21,2863f8e,tag_slice (final),sign-off (PASS),3.8,0.0,6.3,0,0,6942,50.8,48572
top-route-6,2026-12-21,15b9e1c,sabugal_tag,GDS (row 1 repeaters; VT ECO 79 swaps; hold/slew ECO 56 buffers),16.6,0.0,-,0,0,3154,-,23688
top-signoff-6,2026-12-21,5b758d1,sabugal_tag,sign-off (FAIL: clock slew 2 pins; 1 slew pin),13.7,0.0,5.2,0,0,3154,-,23688
final-top-1,2026-12-21,2863f8e,sabugal_tag (final),GDS (two ECO rounds: 123 swaps; 53 buffers; setup sizing; 5 clock leaves),-3.9,-3.9,-,0,0,-,-,23811
top-route-6b,2026-12-22,fc3f08a,sabugal_tag,GDS (second ECO round on top-route-6: 5 clock leaves; 1 repeater swapped),21.4,0.0,-,0,0,-,-,-
top-signoff-7,2026-12-22,9090870,sabugal_tag,sign-off after the third ECO round (FAIL: two open clock-leaf nets),10.5,0.0,10.6,0,-,-,-,-
final-top-signoff-1,2026-12-22,3e30121,sabugal_tag (final),sign-off after the third ECO round and launch-register swaps (FAIL: two open clock-leaf nets),21.6,0.0,0.3,0,-,-,-,-
top-eco-4,2026-12-22,ce5720b,sabugal_tag,GDS (fourth ECO round: 2 nets created again; 3 hold buffers; 4 VT swaps),-,-,-,0,0,-,-,23830
final-top-eco-4,2026-12-22,ce5720b,sabugal_tag (final),GDS (fourth ECO round: 2 nets created again; 3 hold buffers),-,-,-,0,0,-,-,23946
top-signoff-8,2026-12-22,1fa88b3,sabugal_tag,sign-off (PASS),25.6,0.0,8.3,0,0,-,-,23830
final-top-signoff-2,2026-12-22,1fa88b3,sabugal_tag (final),sign-off (PASS),21.5,0.0,0.9,0,0,-,-,23946
slice-release-1,2026-12-22,1fa88b3,tag_slice,sign-off --release (PASS),11.7,0.0,10.3,0,0,-,-,46794
top-release-1,2026-12-22,1fa88b3,sabugal_tag,sign-off --release (PASS),25.6,0.0,8.3,0,0,-,-,23830
final-top-release-1,2026-12-22,1fa88b3,sabugal_tag (final),sign-off --release (PASS),21.5,0.0,0.9,0,0,-,-,23946
final-slice-release-1,2026-12-22,541597c,tag_slice (final),sign-off --release (PASS),3.8,0.0,6.3,0,0,-,-,48572
views-1,2026-12-22,a4645e5,both levels and revisions,hand-off views (make views),-,-,-,-,-,-,-,-
mutants-4,2026-12-22,63493e6,both levels,mutant check (slice 28 of 30; top 27 of 30),-,-,-,-,-,-,-,-
clean-signoff-1,2026-12-22,63493e6,both levels and revisions,make signoff from a fresh clone: slices to GDS; tops in ECO round 1 (not finished),61.6,0.0,14.8,-,-,-,49.4,46801
mutants-5,2026-12-23,43c0254,both levels,mutant check with the replay-order; bm_req-order and second-tie checks (slice 28 then 29 of 30; top 29 of 30),-,-,-,-,-,-,-,-
clean-signoff-2,2026-12-23,506b606,both levels and revisions,make signoff from a fresh clone as a graph: both slices SIGNOFF PASS; tops routed; base top ECO round 1 stopped on DPL-0033 (fixed in dd7823f); ECO rounds still running at landing,11.9,0.0,10.4,-,-,-,49.4,46801
mutants-6,2026-12-23,81bceb7,both levels,mutant check with the bench of ce85478 (top 29 of 30) and with full_table and replay-entry checks mended (top 29 of 30; slice 29 of 30; control 100%),-,-,-,-,-,-,-,-
clean-signoff-3,2026-12-23,120ee10,both levels and revisions,make signoff from a fresh clone (ce85478; 5d8ad82 and 120ee10 taken during the run): both slices SIGNOFF PASS; base top SIGNOFF FAIL with 28 passed (electrical: tag port buffer slew 558 ps; clocks: 78.4 ps); final top ECO round 2 stopped on ODB-0370,12.0,0.0,9.4,0,0,-,49.4,46801
clean-signoff-4,2026-12-23,1f7f4fc,both levels and revisions,make signoff from a fresh clone (48d90bc taken for the final top's ECO steps; those and its sign-off resumed by hand): both slices SIGNOFF PASS; base top SIGNOFF FAIL with 29 passed (clocks: 65.5 ps on one M2 leaf); final top SIGNOFF FAIL with 28 passed (ir 2.07%; levels and record from its slice GDS merged again); tops routed with 0 violations,15.0,0.0,3.3,0,0,-,49.4,46801
eco-trial-1,2026-12-23,7cca1eb,top (base),two ECO rounds with 3f011d0 and 7cca1eb on a copy of clean-signoff-4's base top; signoff --only clocks slack electrical routing: 4 passed (clock slew 42.5 ps); not a sign-off,15.0,0.0,3.4,0,0,-,-,-
clean-signoff-5,2026-12-23,5de493d,both levels and revisions,make signoff from a fresh clone on a host about twice as slow: both slices SIGNOFF PASS (29 and 30 passed); both tops stopped in the tree step (signal 11 in the detailed placer with the tree buffer padding still set; fixed by 28ae0a9); final top drop estimated at the tree 2.30% without the spread and 1.63% with it,11.9,0.0,10.4,-,0,-,49.4,46801
clean-signoff-5b,2026-12-24,6477aea,top (both revisions),continuation of clean-signoff-5's build folder from the tops' placed databases (not a clean run; final top's route restarted after a kernel kill for memory and its sign-off run by hand): base top SIGNOFF PASS with 30 passed (clock slew 45.5 ps; IR 1.53%); final top SIGNOFF PASS with 31 passed (IR 1.54%); both tops routed with 0 violations,14.8,0.0,14.3,0,0,176084,78.3,23751
clean-signoff-6,2026-12-24,6477aea,both levels and revisions,make signoff from a fresh clone at the lowest priority beside clean-signoff-5b: both slices' detailed routes killed by the kernel for memory (17.4 GB each); started again at 86500e8 from the slices' detailed route, no result yet,-,-,-,-,-,-,-,-
final-bench-2,2026-12-24,ae8f325,both levels (final),make ci-final on four cores: sign-off lock design and bench on both final configurations pass (730 s and 742 s); make final-bench passes all ten final cases in 756 s with final_workload at 528.8 lookups per us with a walk running (seed 1),-,-,-,-,-,-,-,-
clean-signoff-7,2026-12-24,ee90c27,both levels and revisions,make signoff from a fresh clone after the three RTL mends (RTL equal to ee90c27 but two comments): both slices routed with 0 violations in 72 min; final slice SIGNOFF PASS with 30 passed (setup +18.8 ps; hold +9.9 ps; IR 0.63%); base slice ECO stopped on DRT-1231 at a scan flop SE pin so the base revision went no further; final top detailed route stopped at 00:01 to give the ECO trials memory,18.8,0.0,9.9,0,0,16418,57.6,48607
walker-bench-1,2026-12-25,1dc7d6e,both levels,make walker-bench (+test=scrub_wrap on a WALKER_PRESET build): passes on the RTL in 91 s; fails on hand copies of slice survivor 1 (REGION_COUNTS 0xaaaa not 0x5555) and top survivor 23 (CAUSE 0 after slice 1 wraps),-,-,-,-,-,-,-,-
clean-signoff-8,2026-12-25,ca268a6,both levels and revisions,make signoff from a fresh clone (8a186bc brought to ca268a6 before any ECO): base slice SIGNOFF PASS with 29 passed (figures in this row) and final slice SIGNOFF PASS with 30 passed (setup +18.8 ps; IR 0.63%); base slice ECO one slew swap and no route; base top ECO stopped on DRT-1231 at a scan flop SI pin; final top SIGNOFF FAIL on clocks (port skew 52.4 ps against 50),14.9,0.0,9.1,0,0,16418,56.5,46997
two-port-rate-1,2026-12-25,b3f1d23,both levels,bench: one slice fed from both ports with both readies high takes 1.000 lookups a cycle with the order kept (0.575 before 4562111); review backpressure stress and workload runs pass (534.3 lookups per us; hit latency 7); 4562111's path from hax_rsp_ready missed setup by 286.6 ps at the base top's placement,-,-,-,-,-,-,-,-
clean-signoff-9,2026-12-25,b3f1d23 to eeee7dd,both levels and revisions,"make signoff SIGNOFF_RECORD=--record in a copy of clean-signoff-8's build folder, continued at 339821e and finished by scripts: base slice SIGNOFF PASS 29 passed and final slice SIGNOFF PASS 30 passed; tops restarted from global placement at 8c370d9 with no overflow; base top SIGNOFF PASS 29 passed after a fifth ECO round of eeee7dd (figures in this row; IR 1.54%, 303.2 mW); final top's first ECO round kept an M6 short at a slice edge and its router crashed twice, its second round of eeee7dd routed clean and its sign-off had not ended at 23:10",3.7,0.0,9.7,0,0,-,-,24516
clean-signoff-10,2026-12-25,ebad14d,both levels and revisions,"make signoff SIGNOFF_RECORD=--record from a clean clone with an empty build folder: base slice SIGNOFF PASS 29 passed (figures in this row) and final slice SIGNOFF PASS 30 passed (setup +18.8 ps; IR 0.63%); tops' global routes 4798 s and 4621 s (the rule dropped on six trunk nets each, no overflow); stopped at 04:30 in the final top's detailed route",14.9,0.0,9.1,0,0,-,56.5,-
top-grt-rule-1,2026-12-26,ebad14d with global_route.tcl,sabugal_tag,"global route trials on clean-signoff-10's 4_cts.odb (figures: base, one-track rule): the trunk on a one-track M6/M7 rule for the full route took 96 s (base) and 93 s (final) against 4798 and 4621 s; hold after the repairs +15.0 ps both; the rule taken off with no replacement let the trunk onto M2 to M5 (hold -9.7 ps base); base detailed route from it ended with 0 violations in 4956 s at a peak of 10.6 GB (8364 after its first iteration); no ECO or sign-off",-10.3,-,15.0,0,0,-,-,-
clean-signoff-11,2026-12-26,b130ab1,both levels and revisions,"make signoff SIGNOFF_RECORD=--record from a clean clone with an empty build folder: base slice SIGNOFF PASS 29 passed and final slice SIGNOFF PASS 30 passed (figures of clean-signoff-10; final slice mutants 90.0%); tops' global routes 263 s and 281 s with no overflow; detailed routes side by side (0 and 1 violations; 11.2 and 11.0 GB); base top SIGNOFF FAIL on setup from two inputs (figures in this row), the ECO having counted port budgets from a reference chosen before the parasitics; final top SIGNOFF PASS 30 passed (setup +7.3 ps, hold +14.7 ps, IR 1.54%); revision comparison identical in outline, pins and slice placement, failed on flat insertion; views written",-17.1,-31.8,5.5,0,0,-,-,24702
trial-eco-order-1,2026-12-26,fd349d0,sabugal_tag,"the make's ECO sequence again on a copy of clean-signoff-11's routed base top with the parasitics read before the SDC (4 threads): swap round 431 cells; rounds 1 to 4 (DRT-1231 restart in round 1) routed clean; signoff --only slack,clocks,electrical PARTIAL with all three passed (figures in this row); no full sign-off; the final top's trial did not finish",14.8,0.0,5.5,-,0,-,-,-
