include = "signoff/l2s_bank.limits.toml"
design = "designs/l2s_bank.json"

[files]
synth = "build/l2s_bank/1_synth.v"
def = "build/l2s_bank/final.def"
gds = "build/l2s_bank/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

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
sdc = ["constraints/l2s_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"
