include = ["signoff/sabugal_tag.limits.toml", "signoff/sabugal_tag_power.toml"]
design = "designs/sabugal_tag.json"

# CI runs the RTL checks without routing the slice, and then names the
# slice RTL here (-D slice_netlist=rtl/tag_slice.v), since no netlist exists.
[vars]
slice_netlist = "build/tag_slice/results/asap7/tag_slice/base/6_final.v"

[files]
synth = "build/sabugal_tag/results/asap7/sabugal_tag/base/1_2_yosys.v"
odb = "build/sabugal_tag/results/asap7/sabugal_tag/base/6_final.odb"
gds = "build/sabugal_tag/results/asap7/sabugal_tag/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sabugal_tag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabugal_tag_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The slice's netlist stands in for its RTL in the top's gate-level runs, so
# that its reset synchronizers see the top netlist's reset as drawn.
[[macro]]
name = "tag_slice"
model = "$slice_netlist"
lef = "build/tag_slice/views/base/tag_slice.lef"
gds = "build/tag_slice/results/asap7/tag_slice/base/6_final.gds"
lib = { slow = "build/tag_slice/views/base/tag_slice_slow.lib", typical = "build/tag_slice/views/base/tag_slice_typical.lib", fast = "build/tag_slice/views/base/tag_slice_fast.lib" }

# The scan ports carry data only in shift mode. In func they keep 100 ps.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "tag_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ha*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "bm_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ras_irq"
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "asynchronous resets, each released through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# An AHB-Lite slave may ignore the burst and protection signals, and a
# single-transfer slave tells transfers apart by HTRANS[1] alone (NONSEQ and
# SEQ alike, IDLE and BUSY alike).
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the burst type, protection and the low bit of the transfer type carry nothing that a single-transfer register slave uses"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge_reg", "u_cfg_bridge.core_up_reg", "u_cfg_bridge.fabric_up_reg", "u_cfg_bridge.request_reg", "u_event_sync.acknowledge_reg", "u_event_sync.request_reg"]
reason = "the configuration bridge's request and acknowledge toggles and its core and fabric status levels, and the event transfer's four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_reg"]
to = ["u_cfg_bridge.access_reg", "u_cfg_bridge.cfg_valid_reg", "u_cfg_bridge.select_reg"]
reason = "the fabric side loads the access as it toggles the request and holds it until the acknowledge toggle returns; the core side captures it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata_reg", "u_cfg_bridge.core_error_reg"]
to = ["u_cfg_bridge.rdata_reg", "u_cfg_bridge.error_reg"]
reason = "the core side loads the read data and error as it toggles the acknowledge and holds them until the next request; the fabric side captures them behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_event_sync.held_reg"]
to = ["u_event_sync.word_reg"]
reason = "the core side holds the event word from before it raises the request until the acknowledge returns; the fabric side captures it behind the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_slice*.cfg_rdata"]
to = ["u_cfg_bridge.core_rdata_reg"]
reason = "both ends are clk registers: the slice launches cfg_rdata from its own clk registers (its timing model's clock-to-output arcs), and core_rdata_reg is clocked by clk; the hardened slice's outputs carry no register of their own in this search"
