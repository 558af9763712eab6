top-signoff-2: full sign-off run of sabugal_tag on the routed top
================================================================

``signoff run signoff/sabugal_tag.toml`` on the database of top-route-2, at
commit c909e1c, with the pending rows of top-signoff-1 still in place (so
every check that now passes also reported its stale row).

Passed: lock, size, design, bench (16 of 16), coverage, mutants, equiv,
rtl, placement, macros, grid, antenna, parasitics, corners, exceptions,
constrained, sdc and lvs (no short, no open; the slices traced to their
pins). Misses, each now a row in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.54632 ns (at least 0), scan_in[28] to u_slice7/scan_in[0]
   fail hold/func/FF: -0.19261 ns, u_cfg_bridge.access_reg[34] to u_cfg_bridge.cfg_valid_reg[4]/SI
   fail output_hold/func/FF: -0.036915 ns, u_slice3/tag_wr_data[155] to tag_wr_data[923]
   fail port_skew/func/SS/clk: 0.17329 ns (at most 0.05); 203 of 346 port registers over
   fail slew/func/TT: 233.82 ps (at most 60), gen_request[7].u_req_arbiter.u_stage.out_data_reg[26]/CLK
   fail slew/func/SS: 167 pins over; worst _11165_/Y 0.7303 ns (at most 0.32)
   fail rules/Metal_Spacing/M2: 1 ... inst:u_slice5 and net9464 at 330.000 222.021 um
   error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   fail final/test=workload: fails from seed3: ERROR 1 (cycle 2): a tag port strobe is 1 while rst_n is asserted

Two checks failed only on configuration and were fixed after this run, and
a run of ``--only structure,crossings`` then passed both:

- ``structure``: ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are
  unread, as a single-transfer AHB-Lite slave may leave them; listed under
  ``[[allow]]``.
- ``crossings``: the configuration bridge's and the event transfer's
  handshakes had no ``[[crossing]]`` entries; the request and acknowledge
  levels are listed as synchronisers and the data beside them as qualified.
  The slices' ``cfg_rdata`` into ``core_rdata_reg`` is listed as ``other``,
  since both ends are ``clk`` registers and the abstract's outputs carry no
  register in the search.

Power and IR did not run. The top's locked limits give the SRAMs' power
under ``[power] macro_mw``, and sign-off accepts that only for macros of the
layout it reads, while at the top the SRAMs lie inside the slices.

The netlist runs fail with one of four random start states: the slices run
as RTL there, the top's netlist holds their reset low from power-on, and an
RTL synchronizer whose reset never falls clears only at the first clock
edge. Listed as a fault of the simulation set-up, with the four-state reset
simulation standing in.

DRC did not finish. After 40 minutes the deck had done 357 windows, most
time going to windows over the slices, whose layout is read flat; the run
was left going when the work stopped, so ``drc`` and ``levels`` are not
judged for the top.
