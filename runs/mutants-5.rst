mutants-5: checks for the survivors of mutants-4
================================================

Three checks were added to the testbench for the survivors of mutants-4,
and the mutant check was run again on both levels with them:

.. code-block:: text

   signoff run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --only lock,design,bench,mutants --out build/mut5/top -j 3
   signoff run signoff/tag_slice.toml --only lock,design,bench,mutants --out build/mut5/slice -j 3

================== ================== ================== ==================
level              mutants-4          mutants-5          survivors left
================== ================== ================== ==================
``sabugal_tag``    27 of 30 (90.0%),  29 of 30 (96.7%),  22
                   control 95.0%      control 100%
``tag_slice``      28 of 30 (93.3%),  28 of 30 (93.3%),  7, 13
                   control 95.0%      control 100%
================== ================== ================== ==================

Both runs pass lock, design and bench (16 of 16 items at the top in 180 s,
15 of 15 at the slice in 153 s; ``bench_slice_lookups_per_us`` 534.3,
``bench_cycles`` 12,969). The mutant check took 944 s at the top and 304 s
at the slice. Survivor 103 was a control mutant, so the slice's control
share rises to 100% while its total stays at 28 of 30.

Top survivor 5 was not the reset value
--------------------------------------

mutants-4 took top survivor 5 for the reset value of ``turn_reg``. Line 43
of ``rtl/req_arbiter.v`` is the ``turn_reg <= 1'b0`` of the port 1 grant,
not the reset at line 39, and both lines read the same. With the fault the
turn stays with port 1 once port 1 has been granted, and the first tie
after ``rst_n`` still goes to port 0, so ``first_tie_after_reset`` passed
on it. A copy with the reset value inverted (slice 4 only) fails the
existing check at cycle 6,900, so the statement of mutants-4 that this
copy passes does not hold either.

``first_tie_after_reset`` now makes a second tie at every slice (sets 708
to 715), after port 1 was the last port taken, and port 0 must win it.
doc/interface.rst now says that each lookup a slice takes passes the turn
to the other port, whether or not that port had one waiting.

================================ ====================================================
copy of the RTL                  ``+test=resets``
================================ ====================================================
as committed                     BENCH PASS, 7,114 cycles
line 43 fault, slice 4           ``second tie after rst_n: slice 4 answered port 0
                                 with hit 1 and port 1 with hit 0``
reset value inverted, slice 4    fails on both ties
================================ ====================================================

Replays first at the tag read port (slice 103, top 104)
--------------------------------------------------------

A monitor at each slice's tag read port, at the top's pins, marks the
reads that a case expects to be discarded. The release that ends such a
read makes its replay owed, and from the next edge no other read may be
put on ``tag_rd`` until the set is read again. The directed case
``replays_owed_at_once`` runs three times on slice 4 in ``errors``: a
failing return retires way 5 of a region while 28, 29 or 31 reads of the
region are in flight, with ``tag_rd_ready`` held low over the returns, so
that 27, 28 and 30 replays are owed at once, beside waiting lookups of
another region and scrub reads at an interval of 24.

================================ ====================================================
copy of the RTL                  ``+test=errors``
================================ ====================================================
as committed                     BENCH PASS, 7,780 cycles
u_slice4 ``issue_grant[22]``     ``slice 4 put set 00000006 on tag_rd while the replay
stuck at 1                       of set 00008c0d, owed since cycle 3444, was still
                                 waiting``
``issue_grant[29]`` stuck at 1,  same failure, set 00008c14
every slice
================================ ====================================================

The same fault at each of slice 4's 40 entries is caught at 36. At
entries 12, 36, 38 and 39 it survives, since the case never puts a replay
there. That is a known weakness of the check.

Order on bm_req (top 2)
-----------------------

``bm_order`` ends the ``review`` run. In eight rounds, one for each
starting slice b, clean misses go to slices b and b+2 first, then to b+1,
b+4 and b+6 together while ``bm_req`` is stalled, and then
``bm_req_ready`` rises once every 12 cycles (``bm_ready_period``). The
order is checked against the rule of doc/interface.rst.

================================ ====================================================
copy of the RTL                  ``+test=review``
================================ ====================================================
as committed                     BENCH PASS, 9,729 cycles
``taken[2]`` stuck at 0          ``bm_req order: records of slices 0 2 1 4 6,
                                 expected 0 2 4 6 1``
================================ ====================================================

The other bits of ``taken`` were not tried.

What is still open
------------------

- Top survivor 22 (event kind 6 decode) needs a full scrub pass, which
  only ``+test=scrub_wrap`` reaches.
- Slice survivor 7 is proved equal to the RTL (mutants-4), and the
  sign-off command still counts it.
- Slice survivor 13 is killed since the addendum below.
- ``review`` at seeds 2 and 4 fails the existing ``full_table`` check
  ("slice 0 holds only 17/21 live entries"), with the bench as it was
  before these changes too. Sign-off runs ``review`` at seed 1 only. The
  cause is not found, and it stays a listed miss.
- The faulty copies were built by hand (one line changed under a build
  folder, slice 4 only where a parameter selects it); the runs above on
  them are by hand, not by the sign-off command.

Addendum: slice survivor 13
---------------------------

A check at the tag read port (``scrub_watch_edge``) fails when a scrub
read of a slice appears on ``tag_rd`` in the cycle right after the one
before it while a lookup waits at Q1. A lookup counts as waiting when more
lookups were taken at the home-agent pins five cycles earlier than were
read on ``tag_rd`` by the cycle before. The directed case ``scrub_turn``
in ``review`` runs slice 1 with scrub intervals of 2, 3 and 4 under a
stream of lookups from port 0, and fails if the watch judged nothing.
The watch judges only under that case's conditions (one port, clean data,
``tag_rd_ready`` always high).

.. code-block:: text

   signoff run signoff/tag_slice.toml --only lock,design,bench,mutants --out build/mut6/slice -j 4
   PASS  bench        15 of 15 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 294 s
           note: survivor 7 (all): rtl/slice_cfg.v:104: ... u_cfg.requested
   signoff run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --only lock,design,bench --out build/mut6/top -j 4
   PASS  bench        16 of 16 items passed, 102 s

The slice now kills 29 of 30 (96.7%), and its one survivor is proved equal
to the RTL. On a copy with the fault, ``review`` fails with ``slice 1 put
the scrub read of set 0000002f on tag_rd at cycle 10245, the cycle after
the previous scrub read, while a lookup waited at Q1``; that copy was built
by hand at -O0. The top's mutant check was not run again with this bench.
