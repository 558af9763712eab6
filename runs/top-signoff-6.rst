top-signoff-6: sign-off of top-route-6
======================================

``signoff run signoff/sabugal_tag.toml -j 8 --record`` on the routed
database of top-route-6, at commit 5b758d1. SIGNOFF FAIL.

Every check passes but two, and four rows of signoff/pending had nothing
left under them (grid, routing, IR and LVS), which sign-off counts as a
failure until they are removed::

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row sabugal_tag:ir: remove the row
    clocks fail slew/func/TT 63.261 ps (at most 60), u_cfg_bridge.access_reg[26]$_DFF_P_/CLK; 2 of 2970 pins over
    electrical fail slew/func/SS 1 pins over; worst port_buffer_tag_wr_data_1805_/A 0.324 ns (at most 0.32)

========================= =============== ===============
figure                    top-signoff-5   top-signoff-6
========================= =============== ===============
setup (SS)                +6.3 ps         +13.7 ps
hold (FF)                 +1.0 ps         +5.2 ps
router violations         9               0
DRC                       2               0
LVS                       1 short         clean
grid                      9,104 pins on   passes
                          no net
IR drop                   did not run     passes
clock slew at TT          64.2 ps, 5 pins 63.3 ps, 2 pins
slew pins over at SS      157             1
capacitance pins over     8               0
power                     301.4 mW        301.6 mW
========================= =============== ===============

The two clock pins are gated registers of ``u_cfg_bridge``
(``access_reg[26]`` and ``access_reg[35]``), 74 and 59 um from the leaf
buffer that drives them along the north band. The slew pin is the band
buffer of a row 1 output whose repeater the ECO did not swap, since the
miss appeared only after the ECO's routing. A further ECO round gives such
registers a leaf buffer of their own (``CLOCK_LEAF_REACH``) and swaps the
repeater; the run after it is top-signoff-7.
