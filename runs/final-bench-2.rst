final-bench-2: the final revision's bench in CI
================================================

Until ``ae8f325``, ``make ci`` ran sign-off's function checks on the base
configurations alone. Its ``final`` step patched the tree and compared the
generated configurations but built nothing of the final revision. The eight
folded final cases ran only in ``make signoff``, and ``final_decay`` and
``final_workload`` only in a hand run of ``make final-bench`` (final-bench-1),
so a change to the RTL or to the patch could land with CI green while the
decay or the rate with a walk running was lost.

Since ``ae8f325``, ``make ci`` runs ``ci-final`` beside ``ci-function`` and
``ci-early``. It runs sign-off's lock, design and bench checks on both final
configurations (the top with ``-D slice_netlist=build/final/rtl/tag_slice.v``)
and ``make final-bench``, which runs all ten final cases. ``make signoff``
runs ``final-bench`` among the final revision's own checks. The case list
and the bench build that each case needs come from
``eco/final_configs.py --cases``. ``final-bench`` writes each verdict and
figure to ``build/final/bench.txt`` and prints it.

The runs below were made at ``ae8f325`` with ``taskset -c 11-14 make
ci-final`` and then ``taskset -c 11-14 make ci-function``, four cores each,
on the 15-core host while other work shared it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 724 s     (tag_slice_final)
   PASS  bench        16 of 16 items passed, 734 s     (sabugal_tag_final)
   figures: bench_slice_lookups_per_us=534.3 bench_hit_latency_cycles=7 bench_cycles=12969
   final_decay: BENCH PASS
   final_workload: BENCH PASS
   slice 0: 528.8 lookups per microsecond, walk running
   slice 1: 534.7 lookups per microsecond,   scrub only
   slice 0: 94 walk WRITEBACKs in the window
   FIGURE final_slice_lookups_per_us 528.8

All ten final cases passed at seed 1.

Build time
----------

The whole test sequence of the bench is one coroutine of about 500,000 lines
of C++, which Verilator cannot split. gcc 12.4 takes 646 s on that file at
-O0, 515 s of it in its SSA rewrite (``-ftime-report``). An -O1 build had
not finished after 30 minutes in final-bench-1. The ten cases run in 41 s at
-O0, so the builds stay at -O0 and now run side by side. The times before
were taken at ``1949353``, where the two builds ran one after the other. The
base bench builds in about a third of the time (sign-off's base bench check
takes 256 s with its runs), since the final cases lengthen the coroutine.

============================================ ============ ============
part                                          before       after
============================================ ============ ============
``make final-bench``, two builds, ten cases   1453 s       756 s
sign-off lock, design, bench on tag_slice     -            730 s
sign-off lock, design, bench on sabugal_tag   -            742 s
``make ci-final``                             -            757 s
``make ci-function`` (base, for comparison)   -            927 s
============================================ ============ ============

``make ci-function`` used 3,388 s of CPU time. ``make ci-final`` held its
four cores for most of its 757 s, about 3,000 s of CPU time in all, nearly
all of it in the four single-threaded compiles of the coroutine.

CI time
-------

The last CI run took 1278 s without ``ci-final``. ``ci-final`` takes about
760 s on idle cores, so it stays off the longest path, but it adds about
3,000 s of CPU time to a 15-core host. If the host were already full, that
would add about 200 s. We estimate the CI run at 1280 to 1480 s against the
20 minutes that CI aims at. It is listed under ``ci_time`` in
signoff/pending.

Not run
-------

- ``make ci`` as a whole, so the flow part (``ci-early``) and the total
  were not measured on this host.
- ``make signoff``, so ``final-bench`` among the final revision's checks
  ran only as its own target.
- Mutants and coverage of the final revision, which stay with sign-off.
- ``final_workload`` at seeds 2 to 4. CI runs seed 1, which gives the top
  of final-bench-1's range (514.2 to 528.8).
