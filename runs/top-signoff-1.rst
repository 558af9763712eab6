top-signoff-1: first sign-off run of sabugal_tag, without a routed database
===========================================================================

``signoff run signoff/sabugal_tag.toml`` at commit c6a3b57, with the top's
database stopped before routing (top-route-1), to get a first figure from
every check that can run:

.. code-block:: text

   PASS  lock, size, design, bench (16 of 16), coverage, mutants, goals
   ERROR gatesim      12 of 13 items passed
   ERROR levels, record, and every layout and timing check:
         files.odb: there is no file .../6_final.odb
   SIGNOFF FAIL sabugal_tag (not signed off): 7 passed

The twelve runs on the synthesized top netlist pass; the thirteenth item
needs the routed netlist. Every check that needs the routed database stands
in ``signoff/pending`` with that reason, as do ``levels`` and ``record``.
Mutants: two of the top's survivors are the backing-memory arbiter's
``|taken`` reduction (bit 2 stuck at 0) and the AHB register number bit 2
held in the access cycle; both are listed for better tests.
