top-place-1: sabugal_tag through detailed placement
===================================================

The top was placed with the eight slices as abstracts of slice-place-2
(LEF and one Liberty view a corner, written from the placed slice). It
missed the -50 ps target on one structure, the core reset to the slices.

.. code-block:: text

   Setup at SS: WNS -103.9 ps, TNS -495.9 ps. Hold: WNS -0.5 ps
     -103.9   8  u_core_reset.stage2_sync_reg$_DFF_PN0_/QN -> u_slice4/rst_n
     -100.0   7  u_core_reset.stage2_sync_reg$_DFF_PN0_/QN -> u_slice3/rst_n
       -0.2  15  u_event_sync.evt_valid_reg[6]$_SDFF_PN0_/QN -> u_event_sync.collect_set_reg[2]$_DFFE_PP_/D

One synchronizer flop (``u_core_reset``, which top-place-2 put in the
channel between the rows at x = 186 um) drives ``rst_n`` of all eight
slices, whose pins lie up to 400 um away. The path takes 540 to 600 ps through six to eight buffers,
where the slice budget gives the top 200 ps. Inside the slice ``rst_n`` is
not registered at the pin: the slice's view asks for it 474 ps before the
clock, which is its own reset tree. The RTL can fix it at either end,
and the budgets assume both: a register of the synchronized reset per slice
in the north band above each column (sabugal_tag), and a boundary register
on ``rst_n`` at the slice pin (tag_slice), as for every other slice input.

The second group is the event collection in ``event_sync``: the kind of each
slice's registered event is decoded and the first uncorrectable event is
picked over the eight slices in one cycle (15 to 17 cells, most of the delay
in buffers between the slices' event registers and the collection
registers). It failed by 0.2 ps here and passed by 48 ps in top-place-3,
so it depends on where placement puts the collection registers.
Registering the per-slice "logged" decision one cycle earlier would split
it.

The run also showed two faults of the constraints, found by check_setup on
the mode files:

- ``Warning: There are 2 input ports missing set_input_delay`` (``rst_n``
  and ``hresetn``). The resets now get an input delay of 0 on their own
  clock besides their maximum delay and hold false path.
- ``tag_wr_data[249]`` of every slice (bit 25 of way 7, always 0) has no
  arc in the slice's view, so the top's port was an unconstrained endpoint.
  The top's constraints now state the constant by case analysis on the
  slice pins.

Still unconstrained in the mode files: ``scan_out[31:0]``, which the slices
tie low until the chains are stitched, and in shift mode the 290 registers
behind clock gates whose test enable is held at 1, which OpenSTA does not
time (sign-off does).

The reruns used later slice RTL and these constraints. The reset paths still
fail, by less, since the slice's view asks for ``rst_n`` 445 ps
(top-place-2) and 409 ps (top-place-3) ahead instead of 474, and the buffer
tree that placement builds varies from run to run. At 1410baf (top-place-3) the top meets the -50 ps target, but with one
reset endpoint still failing and no margin for the clock tree.

=================== =========== =========== ===========
item                top-place-1 top-place-2 top-place-3
=================== =========== =========== ===========
WNS at SS           -103.9 ps   -38.1 ps    -25.1 ps
TNS at SS           -495.9 ps   -59.2 ps    -25.1 ps
failing endpoints   7           3           1
worst path          reset       reset       reset
hold (ideal clock)  -0.5 ps     -0.5 ps     -0.4 ps
=================== =========== =========== ===========
