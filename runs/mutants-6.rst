mutants-6: the in-flight table checks and the top survivor
===========================================================

The top's mutant check is run again with the bench of ``ce85478``, and the
two listed misses of mutants-5 in the in-flight table checks are traced to
their causes and mended in the bench.

.. code-block:: text

   signoff run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --only lock,design,bench,mutants --out build/mut7/top -j 3
   signoff run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --only lock,design,bench,mutants --out build/mut8/top -j 3
   signoff run signoff/tag_slice.toml --only lock,design,bench,mutants --out build/mut8/slice -j 2

============================= ===================== =====================
run                           ``sabugal_tag``       ``tag_slice``
============================= ===================== =====================
mut7, bench of ``ce85478``    29 of 30 (96.7%),     -
                              control 100%,
                              survivor 22
mut8, bench of ``81bceb7``    29 of 30 (96.7%),     29 of 30 (96.7%),
                              control 100%,         control 100%,
                              survivor 22           survivor 7
============================= ===================== =====================

Every run passed lock, design and bench (top 16 of 16, slice 15 of 15).
The top's mutant check took 834 s (mut7) and 906 s (mut8), the slice's
454 s. Slice survivor 7 is the one proved equal to the RTL
(``make prove-mutant``).

Full table at seeds 2 and 4
---------------------------

``full_table`` sent both ports' lookups to slices 0 and 4. Slice 4 filled
first, and from then on the head of both ports' input registers held a
lookup for slice 4. A port holds a lookup that its slice cannot take and
every lookup behind it (doc/interface.rst, Lookups), so slice 0
received nothing and drained while its own ``req_ready`` stayed high. A
monitor in a debug copy of the bench showed it over the 200 cycles before
the sample:

============ ================ ============================ =================
``review``   slice 4 entries  cycles with both port heads  slice 0 entries
                              at slice 4
============ ================ ============================ =================
seed 2       40               201 of 201                   17 to 18
seed 4       40               201 of 201                   21 to 24
============ ================ ============================ =================

The design does what the interface says, and the case's expectation did
not follow from it. Port 0 now sends to slice 0 alone and port 1 to both.
While the responses are held, only entries whose responses had left before
the hold can be released, and port 0 refills each at once, so the check is
now that slice 0 holds exactly 40 live entries 200 cycles into the hold
(it asked for at least 30).

============ ====== ====== ====== ====== ======
``review``   seed 1 seed 2 seed 3 seed 4 seed 5
============ ====== ====== ====== ====== ======
before       40     fails  40     fails  36
             passes (17)   passes (21)   passes
after        40     40     40     40     40
             passes passes passes passes passes
============ ====== ====== ====== ====== ======

Replays at every entry
----------------------

The replay-order check of mutants-5 missed its fault at entries 12, 36, 38
and 39 of slice 4, since none of its three runs put a replay there. The
bench now records, from the tag read identifiers at the pins, which entries
owed a replay, and ``errors`` fails unless each of slice 4's 40 entries
did. A fourth run of ``replays_owed_at_once`` fills the table: one held
lookup of another region, then 39 reads of the retiring region, with the
walker started only once all 39 are on ``tag_rd``. A first version with 40
reads put a replay at every entry, and the fault at entry 36 still
survived, because nothing waited behind the replays. The run therefore
frees two entries over the returns, so that a scrub read or a lookup waits
behind every replay.

The same fault as before (the ``issue_grant`` bit of one entry stuck at 1
in the replay logic, slice 4 only, the entry chosen by a plusarg) was
built by hand at each entry and run with ``+test=errors``:

=================== ============================= ====================
bench               entries that owed a replay    fault caught
=================== ============================= ====================
``ce85478``         36 of 40                      36 of 40
``81bceb7``         40 of 40                      40 of 40, each by the
                                                  replay-order message
=================== ============================= ====================

``errors`` grows from 7,780 to 8,436 cycles.

Top survivor 22
---------------

Survivor 22 changes the decode of event kind 6 (scrub pass done) in
``u_event_sync``. Only a full scrub pass raises that event.
``+test=scrub_wrap`` reaches it in 8,554 cycles and kills the mutant
("CAUSE reads 00000000, expected 00000040"), but it starts the walker near
the end of a pass by writing inside the design (``WALKER_PRESET``), which
sign-off's bench may not do, and the bench already has its twelve runs. At
the pins alone, ``+test=scrub_pass`` takes 4,340,090 cycles (194 s)
against sign-off's 40 s for all runs together. The survivor stays listed:
no short test at the pins reaches the end of a scrub pass.

What was not run
----------------

- The gate-level checks with this bench; they run in the next
  ``make signoff``. Coverage was run (``--only lock,design,bench,coverage``)
  and is as before: top lines 99.1% and branches 98.2%, slice lines 99.3%
  and branches 98.1%.
- The faulty copies were built and run by hand, not by the sign-off
  command.
