slice-signoff-1: full sign-off run of tag_slice
===============================================

``signoff run signoff/tag_slice.toml --record`` on the database of
slice-route-2, at commit 0203e5c. Verdict:

.. code-block:: text

   SIGNOFF PASS tag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first full run (same database, commit 6c4c25b) failed three checks,
each fixed before this one:

- ``structure``: bits 31:20 of ``cfg_rdata`` are constant and those of
  ``cfg_wdata`` unread, and ``tag_wr_data[249]`` is always 0. No slice
  register has a field above bit 19 (interface, section Slice registers) and
  way 7 carries no tree node, so these are listed under ``[[allow]]`` with
  that reason.
- ``gatesim``: all 24 netlist runs failed with ``hax_req_ready is 1 while
  rst_n is asserted`` at the second edge of reset. The netlist simulation
  starts registers at random values, and the testbench held ``rst_n`` low
  from time 0, so the top's RTL synchronizer saw no falling edge and cleared
  only at the first clock edge, one edge late. The testbench now lowers both
  resets 0.1 ns after time 0; the design is unchanged.
- ``record``: the run table ``runs/signoff.csv`` is written by this run.

Figures (sign-off's own extraction and timing):

================== ========= ========= =========
figure             SS        TT        FF
================== ========= ========= =========
setup, func        +1.3 ps   +248.3 ps +315.2 ps
hold, func         +37.2 ps  +20.3 ps  +8.9 ps
setup, shift       +949.5 ps +969.6 ps +979.6 ps
hold, shift        +37.2 ps  +20.3 ps  +8.9 ps
clock arrival      213.1 ps  163.4 ps  135.7 ps
================== ========= ========= =========

Clock skew 19.9 ps, port skew 7.0 ps, clock slew 37.0 ps at TT. Static IR
drop 0.62% on VDD and 0.71% on VSS (limit 1%), fed over the M6 pins, at
36.2 mW with 4 mW and 6 mW for the SRAMs. DRC: no violation (13,787 markers
in the 12 rules that stock blocks break too, on 36 of 180 windows). LVS: no
short, no open, every port labelled. Router: no violation. Coverage 99.3%
of lines and 98.1% of branches; mutants 86.7% (85.0% in control logic).

The setup slack at SS is only 1.3 ps, against +50.4 ps in the flow's own
estimate (slice-route-2). The worst path runs from ``u_cfg.cursor_done`` to
the in-flight table's wait index, the same cone that limited the flow.
