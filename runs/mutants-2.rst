mutants-2: better tests for the survivors
=========================================

After mutants-1 the bench caught 24 of 30 mutants at the slice level and 22
of 30 at the top, against a bar of 26. A twelfth run, ``+test=corners``,
was added from the interface note: every slice scrubs at an interval of 1
with a corrected way in every set, each slice raises each event kind alone
(CAUSE, CAUSE_TOP, ``ras_irq``, ERRLOG and REGION_WAYS checked after each),
a NO_WAY response is held behind its retired-way WRITEBACK while the backing
memory stalls, a region is retired during its own initialization and while
lookups of it wait, retirement bursts vary in order and spacing, and core
resets are swept across a tag write. Reset outputs are now checked from the
first edge of a reset.

=============== ======================= =======================
level           over all modules        in control logic
=============== ======================= =======================
tag_slice       26 of 30 (was 24)       17 of 20 (was 16)
sabugal_tag     26 of 30 (was 22)       15 of 20 (was 14)
=============== ======================= =======================

Survivors that remain, with what is known of each:

- slice, ``slice_cfg`` reset value of ``requested``: every access clears it
  before it is read, so no input sequence shows it. Not proved.
- slice, the reset synchronizer's first stage stuck at 1: the slice then
  starts one cycle early, which shows only in the SRAM clear's end, and the
  interface does not fix that cycle through the AHB-Lite bridge.
- slice, the retirement queue's free-slot pick (``pick_first``) and
  ``at_t0`` in the in-flight table: not caught by the bursts; the cycle
  pattern that exposes them was not found.
- top, bit 2 of the slice register number: matters only when a slice access
  is launched after a watchdog abort with the link still busy.
- top, the backing-memory arbiter's pointer after slice 2: the interface
  leaves the order between slices free, so the bench does not check a
  strict turn.
- top, one event kind decode and the scrub count queue's ``~pop``: not
  analysed.

No design fault was found by the new tests.
