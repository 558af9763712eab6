mutants-4: the current draw, one survivor proved equal
======================================================

The mutant check was run again on both levels at ``63493e6`` with the
bench as committed:

.. code-block:: text

   signoff run signoff/tag_slice.toml --only lock,design,bench,mutants --out build/mut/slice -j 2
   signoff run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --only lock,design,bench,mutants --out build/mut/top -j 2

Both pass with the figures of mutants-3 (slice 28 of 30, top 27 of 30;
bench 15 and 16 items, ``bench_slice_lookups_per_us`` 534.3). The
survivors, in the tool's words:

.. code-block:: text

   slice survivor 7 (all): rtl/slice_cfg.v:104: the value after 'if (!rst_n) begin' inverted, in the logic of u_cfg.requested
   slice survivor 13 (all): rtl/slice_req_in.v:92: u_req.internal_take stuck at 0 in '~internal_take', in the logic of u_req.internal_first_next
   slice survivor 103 (control): rtl/inflight_table.v:236: u_issue.issue_grant[29] stuck at 1 as the condition of 'if (issue_grant[i]) begin', in the logic of u_table.requeued
   top survivor 2 (all): rtl/bm_arbiter.v:108: u_bm_arbiter.taken[2] stuck at 0 in '|taken', in the logic of u_bm_arbiter.u_arbiter.advance
   top survivor 5 (all): rtl/req_arbiter.v:43: bit 0 of a constant inverted in 'turn_reg <= 1'b0;', in the logic of gen_request[4].u_req_arbiter.turn_reg
   top survivor 22 (all): rtl/event_sync.v:75: bit 0 of a constant inverted in 'evt_kind_reg[3*s +: 3] == k[2:0]', in the logic of u_event_sync.new_kinds
   top survivor 104 (control): rtl/inflight_table.v:236: u_slice4.u_issue.issue_grant[22] stuck at 1 as the condition of 'if (issue_grant[i]) begin', in the logic of u_slice4.u_table.requeued

Slice survivor 7 is equal to the RTL
------------------------------------

``requested`` only gates the SRAM read requests of a register access, and
those need ``busy``. ``busy`` rises only on ``cfg_valid``, and the same edge
clears ``requested``, so its reset value never reaches an output.
``make prove-mutant`` (scripts/prove_mutant.sh) proves it: a miter of
``slice_cfg`` and a copy carrying the fault, with reset in the first cycle
and free after it, both copies starting from the same arbitrary state, every
output compared, proved unbounded by ``abc pdr`` in SymbiYosys. The
strengthening asserts (``busy`` and the access registers equal, and
``requested`` different only while ``busy`` is low) are proved with it.

.. code-block:: text

   SBY 17:02:39 [/tmp/pm1] summary: engine_0 (abc pdr) returned PASS
   SBY 17:02:39 [/tmp/pm1] DONE (PASS, rc=0)
   prove_mutant: PASS (fault requested_reset is not observable)          36 s

The same script with ``busy_reset`` (the reset value of ``busy`` inverted)
finds a counterexample at step 1 on ``map_read`` and exits 1, so the check
is seen to fail. The sign-off command still counts survivor 7, since its
draw does not read our proof.

Rules written for the other survivors
-------------------------------------

Two outcomes that the faults change were left open by the interface note.
They are now fixed in doc/interface.rst (section Lookups and the table of
requests that meet):

- after ``rst_n``, the first tie between the ports at each slice goes to
  port 0 (top survivor 5);
- after a record of slice s is taken on ``bm_req``, the next one comes from
  the first slice with a record waiting in the order s+1 to 7, then 0 to s
  (top survivor 2).

The order at the tag read port that survivors 103 and 104 change is
already fixed by the specification (section Scrub and initialization:
replays go first, then scrub reads, then lookups), and each slice's tag read
port is at the top's pins, so a check can watch it there.

What still survives
-------------------

All six remain.

- Top 5 (the cause given here is wrong, see mutants-5: the fault is the
  port 1 grant's ``turn_reg <= 1'b0`` at line 43, not the reset at line
  39): ``resets`` now ends with ``first_tie_after_reset``. After the last
  core reset both ports send one line to each slice in the same cycle, as
  that slice's first lookup, four cycles per slice. The lookup taken first
  misses and the other waits for its tag write and hits, so port 0 must see
  the miss. ``+test=resets`` passes on the RTL (6,932 cycles against 5,892
  before, 0.29 s). On a copy of the RTL carrying the fault (``turn_reg`` of slice
  4 reset to 1) ``+test=resets`` also prints BENCH PASS, so the check does
  not kill the mutant. Why it misses is not yet known. The other eleven runs
  were not repeated (they do not call it).
- Top 2: planned check in ``review``: with records of several slices
  waiting, the order of slices on ``bm_req`` against the rule above,
  rotating the slice that is taken first.
- Slice 103 and top 104: planned check in ``errors``: a retirement over
  many reads in flight with that slice's ``tag_rd_ready`` held low, failing
  if a lookup's or a scrub read's tag read is issued while a replayed read
  is still owed. It does not depend on the entry number.
- Slice 13: a second scrub read owed right after one was taken goes ahead
  of the waiting lookup a cycle sooner. The specification's "from the cycle
  after it became owed" does not yet say when the second read counts as
  owed, and the case needs an interval below about 33 cycles to arise.
- Top 22: kind 6 needs a full scrub pass, which the twelve runs cannot
  reach at the pins (1,048,576 sets). ``+test=scrub_wrap`` on a build with
  ``WALKER_PRESET`` defined kills it (mutants-3).
