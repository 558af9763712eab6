walker-bench-1: the walker preset run against two mutant survivors
===================================================================

Two mutants of the sign-off draw survive the regular bench runs at the RTL
of ``ee90c27``: slice survivor 1, which inverts the reset condition of the
walker's ``halve_owed`` so that counts are never halved, and top survivor
23, which decodes slice 1's event kind 6 as kind 7. Both need a walker at
the end of its pass. A full pass at an interval of 1 takes about 4.3
million cycles, far over the 40 s that the sign-off bench gives a run.

``+test=scrub_wrap`` already reaches both in a few thousand cycles. Each
walker is moved to set 0xFFFF8 from inside the slice while scrub is off,
after a first pass over sets 0 to 15 that leaves region 0's counts at
0xaaaa. The run checks kind 6 after each wrap and 0x5555 in REGION_COUNTS
once every walker has entered region 0 again. It needs a build with
``WALKER_PRESET`` defined, so ``make walker-bench`` now builds it and runs
it, and ``make ci`` calls it.

We ran it at ``1dc7d6e`` on this host, on the RTL and on two copies of the
RTL, each carrying one fault by hand in the place that the mutant changes:

- survivor 1: ``halve_owed`` moved to an always block of its own whose
  reset branch is taken while ``rst_n`` is high;
- survivor 23: the kind comparison for slice 1 and kind 6 compares with 7.

=============== =========================================================
RTL             ``make walker-bench``
=============== =========================================================
``rtl/``        BENCH PASS, 91 s with the build
survivor 1      BENCH FAIL: ``slice 0 register 11 reads 0000aaaa,
                expected 00005555`` (and the same for slices 1 to 7)
survivor 23     BENCH FAIL: ``slice 1 pass end, after the wrap: CAUSE
                reads 00000000, expected 00000040``
=============== =========================================================

The copies were made with the command-line edits above, not with the
sign-off command's own mutant netlists, so these runs show that the test
catches the faults and not that the sign-off command counts them. Both
stay survivors in its mutant check, which runs only the regular runs.
