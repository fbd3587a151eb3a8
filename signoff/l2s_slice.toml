include = "signoff/l2s_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/l2s_slice/1_synth.v"
def = "build/l2s_slice/final.def"
gds = "build/l2s_slice/final.gds"

[[macro]]
name = "l2s_bank"
lef = "build/l2s_bank/l2s_bank.lef"
gds = "build/l2s_bank/final.gds"
lib = { slow = "build/l2s_bank/l2s_bank_ss.lib", typical = "build/l2s_bank/l2s_bank_tt.lib", fast = "build/l2s_bank/l2s_bank_ff.lib" }

[[macro]]
name = "l2s_ctrl"
lef = "build/l2s_ctrl/l2s_ctrl.lef"
gds = "build/l2s_ctrl/final.gds"
lib = { slow = "build/l2s_ctrl/l2s_ctrl_ss.lib", typical = "build/l2s_ctrl/l2s_ctrl_tt.lib", fast = "build/l2s_ctrl/l2s_ctrl_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[timing.port]]
name = "clk_phase"
modes = ["func"]
input_ns = [0.02, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk_phase"
modes = ["shift"]
input_ns = [0.02, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.02, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.02, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.02, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/l2s_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_slice.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_axil_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchroniser without asynchronous clear"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"
