clean-signoff-1: make signoff from a fresh clone, first part
=============================================================

The build folders of earlier runs were lost with their machine, so
``make signoff`` was started from a fresh clone of ``63493e6`` with an empty
build folder, and the final revision's ``make route REVISION=final`` beside
it in the same clone, so that the final databases are ready when
``make signoff`` reaches them. Both run with eight threads.

.. code-block:: text

   git clone /work/main clean && cd clean
   make signoff > clean-signoff.log 2>&1 &
   make route REVISION=final > clean-final-route.log 2>&1 &

Started at 14:02 UTC. The slices were at GDS after about an hour, and both
tops were in their first ECO round at 17:30, when this record was written.
The flow's reports so far:

================== ============ ======= =========== =========== ============
database           stage        cells   utilization setup at SS hold
================== ============ ======= =========== =========== ============
base slice         6_final      46,801  49.4%       +61.6 ps    +14.8 ps
final slice        6_final      48,572  50.8%       +35.6 ps    +13.2 ps
base top           3_place      21,384  -           -35.1 ps    -2.7 ps
final top          3_place      21,374  -           -28.5 ps    -5.4 ps
================== ============ ======= =========== =========== ============

The base slice gives the figures of slice-route-4 (setup +61.6 ps and hold
+14.8 ps in the final report, 49.4%), and the final slice the cell count of
final-slice-release-1 (48,572), so the rebuild from committed files repeats
the committed databases as far as it has gone. The tops' placement figures
were not compared with earlier runs. Nothing of this run has been signed
off yet. It stops when the working session ends, and a later session
resumes it with the same command, which redoes only the steps whose results
are missing.
