source constraints/sabugal_tag_func.sdc

# A source latency of 400 ps on clk puts every clk register past the
# 600 ps insertion limit, so scripts/flat_timing.tcl must fail on it.
set_clock_latency -source 400 [get_clocks clk]
