include = ["signoff/sabugal_tag.limits.toml", "signoff/sabugal_tag_power.toml"]
design = "designs/sabugal_tag.json"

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

[[macro]]
name = "tag_slice"
lef = "build/tag_slice/views/base/tag_slice.lef"
gds = "build/tag_slice/results/asap7/tag_slice/base/6_final.gds"
lib = { slow = "build/tag_slice/views/base/tag_slice_slow.lib", typical = "build/tag_slice/views/base/tag_slice_typical.lib", fast = "build/tag_slice/views/base/tag_slice_fast.lib" }

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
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
