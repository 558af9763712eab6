mutants-1: the mutant check on both levels
==========================================

The first ``signoff run signoff/tag_slice.toml --only mutants`` stopped
before drawing any mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of sabugal_tag_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 1 (cycle 4420):
   slice 0 sent FILL tag 0a65d6 set 00158 way 5, expected WRITEBACK tag
   4bbd1d set 00037 way 5

The same FILL then repeated every four cycles. The workload passes on the
RTL in Verilator, so either the RTL meant something different to Yosys or
the netlist was simulated wrongly. We bisected by module, putting one RTL
module at a time back in place of Yosys's version of it: the fault followed
the two ``index_fifo`` instances in ``slice_out`` and nothing else.

``index_fifo`` wrote a slot with a part-select at a variable offset
(``slots[6*write_pointer +: 6] <= push_index``). Yosys writes that as a mask
and a 240-bit select out of the 6-bit ``push_index`` at a negative offset.
Icarus simulates that netlist correctly, and Verilator 5.046 warns
(SELRANGE) and returns wrong slot data whenever the write pointer is not 0.
On the FIFO alone, with random pushes and pops against a reference queue:

=================== ============ ==================
simulator           RTL          Yosys netlist
=================== ============ ==================
Icarus              0 errors     0 errors
Verilator           0 errors     18,609 errors
=================== ============ ==================

The synthesized logic was right, so this is a simulator fault on that
netlist form, not a design fault. The FIFO now decodes its slot write per
slot, which is the same logic and leaves no such select in the netlist. The
check then ran:

=============== ================= ===================== =========
level           over all modules  in control logic      time
=============== ================= ===================== =========
tag_slice       24 of 30 (80%)    16 of 20 (80%)        about 3 min
sabugal_tag     22 of 30 (73%)    14 of 20 (70%)        9 min
=============== ================= ===================== =========

Both levels miss the 85% bar over all modules. The survivors are listed in
each run's ``mutants/mutants.csv``; they stand in signoff/pending until the
testbench answers them.
