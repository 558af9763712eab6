bringup: flow settings found before the RTL was complete
=========================================================

The scripts were brought up on a scratch netlist with the interface's ports
at both levels (about 20,000 cells in the slice, the two SRAMs, one clock
gate, eight black-box slices at the top). Its figures say nothing about the
design and are not in the table. What it decided:

- With the core equal to the die, pdngen dropped the vias of the edge rails
  next to the pins: ``[WARNING PDN-0195] Removing 3333 via(s) between M1 and
  M2 at (59.9940 um, 0.0010 um) for VSS``. The core now keeps 2.16 um from
  the pin edges (8 rows, a whole number of M4 tracks), and one site from the
  east and west edges, where rails touching the die became M1 and M2 supply
  pins.
- An M5 strap pair across the 256x64's east edge overlapped its M4 supply
  pins too little for a via: ``[WARNING PDN-0110] No via inserted between M4
  and M5 at (16.6320, 46.9440)``. The M5 offset moved to 1.0 um, so no pair
  crosses an SRAM edge. At the top an M6 strap clipped by the core edge gave
  97 such warnings on M5 to M6 until its offset also moved to 1.0 um.
- The macro placer runs after our own SRAM placement and checks the fit with
  the platform's 10 um halo: ``[ERROR MPL-0006] Found macro that does not fit
  in the core``. ``MACRO_PLACE_HALO`` is now 1 um; the placer then reports
  ``MPL-0013 Skipping macro placement``.
- Placement blockages over the 12 um channels between the top's columns left
  end caps off their rows: ``[WARNING DPL-0004] Placed in rows check failed
  (5376)``. Rows under 14 um beside a macro are now removed by ``tapcell
  -row_min_width 14``, and cells that global placement leaves over the
  channels are legalized with a larger ``-max_displacement``, after
  ``[ERROR DPL-0036] Detailed placement failed`` on 23 of them.
- Both corners' views of the slice carried one library name, so the second
  was dropped: ``[WARNING STA-1140] ... library ... already exists``. Each
  view now has its own library name, ``tag_slice_slow`` and so on.
- The slice's input wire loads went into its views as pin capacitance
  (16.8 fF on every tag pin). The views are now written without input loads
  or drivers, 1.8 fF.
- io_placement keeps the pins that floorplan.tcl placed (``Number of I/O 0``),
  and port buffering leaves out the tag nets once they are marked
  don't-touch, so the top's tag ports stay plain wires.
