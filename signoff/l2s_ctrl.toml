include = "signoff/l2s_ctrl.limits.toml"
design = "designs/l2s_ctrl.json"

[files]
synth = "build/l2s_ctrl/1_synth.v"
def = "build/l2s_ctrl/final.def"
gds = "build/l2s_ctrl/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.27]
output_ns = [0.0, 0.688]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.27]
output_ns = [0.0, 0.688]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/l2s_ctrl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_ctrl.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"
