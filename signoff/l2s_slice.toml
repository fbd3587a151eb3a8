include = "signoff/l2s_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/l2s_slice/1_synth.v"
def = "build/l2s_slice/final.def"
gds = "build/l2s_slice/final.gds"

[[macro]]
name = "l2s_bank"
lef = "build/l2s_bank/l2s_bank_final.lef"
gds = "build/l2s_bank/final.gds"
lib = { slow = "build/l2s_bank/l2s_bank_final_ss.lib", typical = "build/l2s_bank/l2s_bank_final_tt.lib", fast = "build/l2s_bank/l2s_bank_final_ff.lib" }

[[macro]]
name = "l2s_ctrl"
lef = "build/l2s_ctrl/l2s_ctrl_final.lef"
gds = "build/l2s_ctrl/final.gds"
lib = { slow = "build/l2s_ctrl/l2s_ctrl_final_ss.lib", typical = "build/l2s_ctrl/l2s_ctrl_final_tt.lib", fast = "build/l2s_ctrl/l2s_ctrl_final_ff.lib" }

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

[power]
# Flip-chip bumps: VDD and VSS each on a 40 um grid, the VDD grid 20 um off the VSS grid in both directions, each bump
# a 16 um pad on its M9 strap, given as five feed points along the strap under the pad.
sources.VDD = [
    ["M9", 39.74, 32.0], ["M9", 39.74, 36.0], ["M9", 39.74, 40.0], ["M9", 39.74, 44.0], ["M9", 39.74, 48.0],
    ["M9", 39.74, 72.0], ["M9", 39.74, 76.0], ["M9", 39.74, 80.0], ["M9", 39.74, 84.0], ["M9", 39.74, 88.0],
    ["M9", 39.74, 112.0], ["M9", 39.74, 116.0], ["M9", 39.74, 120.0], ["M9", 39.74, 124.0], ["M9", 39.74, 128.0],
    ["M9", 39.74, 152.0], ["M9", 39.74, 156.0], ["M9", 39.74, 160.0], ["M9", 39.74, 164.0], ["M9", 39.74, 168.0],
    ["M9", 39.74, 192.0], ["M9", 39.74, 196.0], ["M9", 39.74, 200.0], ["M9", 39.74, 204.0], ["M9", 39.74, 208.0],
    ["M9", 39.74, 232.0], ["M9", 39.74, 236.0], ["M9", 39.74, 240.0], ["M9", 39.74, 244.0], ["M9", 39.74, 248.0],
    ["M9", 39.74, 272.0], ["M9", 39.74, 276.0], ["M9", 39.74, 280.0], ["M9", 39.74, 284.0], ["M9", 39.74, 288.0],
    ["M9", 39.74, 312.0], ["M9", 39.74, 316.0], ["M9", 39.74, 320.0], ["M9", 39.74, 324.0], ["M9", 39.74, 328.0],
    ["M9", 39.74, 352.0], ["M9", 39.74, 356.0], ["M9", 39.74, 360.0], ["M9", 39.74, 364.0], ["M9", 39.74, 368.0],
    ["M9", 39.74, 392.0], ["M9", 39.74, 396.0], ["M9", 39.74, 400.0], ["M9", 39.74, 404.0], ["M9", 39.74, 408.0],
    ["M9", 39.74, 432.0], ["M9", 39.74, 436.0], ["M9", 39.74, 440.0], ["M9", 39.74, 444.0], ["M9", 39.74, 448.0],
    ["M9", 39.74, 472.0], ["M9", 39.74, 476.0], ["M9", 39.74, 480.0], ["M9", 39.74, 484.0], ["M9", 39.74, 488.0],
    ["M9", 39.74, 512.0], ["M9", 39.74, 516.0], ["M9", 39.74, 520.0], ["M9", 39.74, 524.0], ["M9", 39.74, 528.0],
    ["M9", 39.74, 552.0], ["M9", 39.74, 556.0], ["M9", 39.74, 560.0], ["M9", 39.74, 564.0], ["M9", 39.74, 568.0],
    ["M9", 39.74, 592.0], ["M9", 39.74, 596.0], ["M9", 39.74, 600.0], ["M9", 39.74, 604.0], ["M9", 39.74, 608.0],
    ["M9", 39.74, 632.0], ["M9", 39.74, 636.0], ["M9", 39.74, 640.0], ["M9", 39.74, 644.0], ["M9", 39.74, 648.0],
    ["M9", 39.74, 672.0], ["M9", 39.74, 676.0], ["M9", 39.74, 680.0], ["M9", 39.74, 684.0], ["M9", 39.74, 688.0],
    ["M9", 39.74, 712.0], ["M9", 39.74, 716.0], ["M9", 39.74, 720.0], ["M9", 39.74, 724.0], ["M9", 39.74, 728.0],
    ["M9", 39.74, 752.0], ["M9", 39.74, 756.0], ["M9", 39.74, 760.0], ["M9", 39.74, 764.0], ["M9", 39.74, 768.0],
    ["M9", 39.74, 792.0], ["M9", 39.74, 796.0], ["M9", 39.74, 800.0], ["M9", 39.74, 804.0], ["M9", 39.74, 808.0],
    ["M9", 79.74, 32.0], ["M9", 79.74, 36.0], ["M9", 79.74, 40.0], ["M9", 79.74, 44.0], ["M9", 79.74, 48.0],
    ["M9", 79.74, 72.0], ["M9", 79.74, 76.0], ["M9", 79.74, 80.0], ["M9", 79.74, 84.0], ["M9", 79.74, 88.0],
    ["M9", 79.74, 112.0], ["M9", 79.74, 116.0], ["M9", 79.74, 120.0], ["M9", 79.74, 124.0], ["M9", 79.74, 128.0],
    ["M9", 79.74, 152.0], ["M9", 79.74, 156.0], ["M9", 79.74, 160.0], ["M9", 79.74, 164.0], ["M9", 79.74, 168.0],
    ["M9", 79.74, 192.0], ["M9", 79.74, 196.0], ["M9", 79.74, 200.0], ["M9", 79.74, 204.0], ["M9", 79.74, 208.0],
    ["M9", 79.74, 232.0], ["M9", 79.74, 236.0], ["M9", 79.74, 240.0], ["M9", 79.74, 244.0], ["M9", 79.74, 248.0],
    ["M9", 79.74, 272.0], ["M9", 79.74, 276.0], ["M9", 79.74, 280.0], ["M9", 79.74, 284.0], ["M9", 79.74, 288.0],
    ["M9", 79.74, 312.0], ["M9", 79.74, 316.0], ["M9", 79.74, 320.0], ["M9", 79.74, 324.0], ["M9", 79.74, 328.0],
    ["M9", 79.74, 352.0], ["M9", 79.74, 356.0], ["M9", 79.74, 360.0], ["M9", 79.74, 364.0], ["M9", 79.74, 368.0],
    ["M9", 79.74, 392.0], ["M9", 79.74, 396.0], ["M9", 79.74, 400.0], ["M9", 79.74, 404.0], ["M9", 79.74, 408.0],
    ["M9", 79.74, 432.0], ["M9", 79.74, 436.0], ["M9", 79.74, 440.0], ["M9", 79.74, 444.0], ["M9", 79.74, 448.0],
    ["M9", 79.74, 472.0], ["M9", 79.74, 476.0], ["M9", 79.74, 480.0], ["M9", 79.74, 484.0], ["M9", 79.74, 488.0],
    ["M9", 79.74, 512.0], ["M9", 79.74, 516.0], ["M9", 79.74, 520.0], ["M9", 79.74, 524.0], ["M9", 79.74, 528.0],
    ["M9", 79.74, 552.0], ["M9", 79.74, 556.0], ["M9", 79.74, 560.0], ["M9", 79.74, 564.0], ["M9", 79.74, 568.0],
    ["M9", 79.74, 592.0], ["M9", 79.74, 596.0], ["M9", 79.74, 600.0], ["M9", 79.74, 604.0], ["M9", 79.74, 608.0],
    ["M9", 79.74, 632.0], ["M9", 79.74, 636.0], ["M9", 79.74, 640.0], ["M9", 79.74, 644.0], ["M9", 79.74, 648.0],
    ["M9", 79.74, 672.0], ["M9", 79.74, 676.0], ["M9", 79.74, 680.0], ["M9", 79.74, 684.0], ["M9", 79.74, 688.0],
    ["M9", 79.74, 712.0], ["M9", 79.74, 716.0], ["M9", 79.74, 720.0], ["M9", 79.74, 724.0], ["M9", 79.74, 728.0],
    ["M9", 79.74, 752.0], ["M9", 79.74, 756.0], ["M9", 79.74, 760.0], ["M9", 79.74, 764.0], ["M9", 79.74, 768.0],
    ["M9", 79.74, 792.0], ["M9", 79.74, 796.0], ["M9", 79.74, 800.0], ["M9", 79.74, 804.0], ["M9", 79.74, 808.0],
    ["M9", 119.74, 32.0], ["M9", 119.74, 36.0], ["M9", 119.74, 40.0], ["M9", 119.74, 44.0], ["M9", 119.74, 48.0],
    ["M9", 119.74, 72.0], ["M9", 119.74, 76.0], ["M9", 119.74, 80.0], ["M9", 119.74, 84.0], ["M9", 119.74, 88.0],
    ["M9", 119.74, 112.0], ["M9", 119.74, 116.0], ["M9", 119.74, 120.0], ["M9", 119.74, 124.0], ["M9", 119.74, 128.0],
    ["M9", 119.74, 152.0], ["M9", 119.74, 156.0], ["M9", 119.74, 160.0], ["M9", 119.74, 164.0], ["M9", 119.74, 168.0],
    ["M9", 119.74, 192.0], ["M9", 119.74, 196.0], ["M9", 119.74, 200.0], ["M9", 119.74, 204.0], ["M9", 119.74, 208.0],
    ["M9", 119.74, 232.0], ["M9", 119.74, 236.0], ["M9", 119.74, 240.0], ["M9", 119.74, 244.0], ["M9", 119.74, 248.0],
    ["M9", 119.74, 272.0], ["M9", 119.74, 276.0], ["M9", 119.74, 280.0], ["M9", 119.74, 284.0], ["M9", 119.74, 288.0],
    ["M9", 119.74, 312.0], ["M9", 119.74, 316.0], ["M9", 119.74, 320.0], ["M9", 119.74, 324.0], ["M9", 119.74, 328.0],
    ["M9", 119.74, 352.0], ["M9", 119.74, 356.0], ["M9", 119.74, 360.0], ["M9", 119.74, 364.0], ["M9", 119.74, 368.0],
    ["M9", 119.74, 392.0], ["M9", 119.74, 396.0], ["M9", 119.74, 400.0], ["M9", 119.74, 404.0], ["M9", 119.74, 408.0],
    ["M9", 119.74, 432.0], ["M9", 119.74, 436.0], ["M9", 119.74, 440.0], ["M9", 119.74, 444.0], ["M9", 119.74, 448.0],
    ["M9", 119.74, 472.0], ["M9", 119.74, 476.0], ["M9", 119.74, 480.0], ["M9", 119.74, 484.0], ["M9", 119.74, 488.0],
    ["M9", 119.74, 512.0], ["M9", 119.74, 516.0], ["M9", 119.74, 520.0], ["M9", 119.74, 524.0], ["M9", 119.74, 528.0],
    ["M9", 119.74, 552.0], ["M9", 119.74, 556.0], ["M9", 119.74, 560.0], ["M9", 119.74, 564.0], ["M9", 119.74, 568.0],
    ["M9", 119.74, 592.0], ["M9", 119.74, 596.0], ["M9", 119.74, 600.0], ["M9", 119.74, 604.0], ["M9", 119.74, 608.0],
    ["M9", 119.74, 632.0], ["M9", 119.74, 636.0], ["M9", 119.74, 640.0], ["M9", 119.74, 644.0], ["M9", 119.74, 648.0],
    ["M9", 119.74, 672.0], ["M9", 119.74, 676.0], ["M9", 119.74, 680.0], ["M9", 119.74, 684.0], ["M9", 119.74, 688.0],
    ["M9", 119.74, 712.0], ["M9", 119.74, 716.0], ["M9", 119.74, 720.0], ["M9", 119.74, 724.0], ["M9", 119.74, 728.0],
    ["M9", 119.74, 752.0], ["M9", 119.74, 756.0], ["M9", 119.74, 760.0], ["M9", 119.74, 764.0], ["M9", 119.74, 768.0],
    ["M9", 119.74, 792.0], ["M9", 119.74, 796.0], ["M9", 119.74, 800.0], ["M9", 119.74, 804.0], ["M9", 119.74, 808.0],
    ["M9", 159.74, 32.0], ["M9", 159.74, 36.0], ["M9", 159.74, 40.0], ["M9", 159.74, 44.0], ["M9", 159.74, 48.0],
    ["M9", 159.74, 72.0], ["M9", 159.74, 76.0], ["M9", 159.74, 80.0], ["M9", 159.74, 84.0], ["M9", 159.74, 88.0],
    ["M9", 159.74, 112.0], ["M9", 159.74, 116.0], ["M9", 159.74, 120.0], ["M9", 159.74, 124.0], ["M9", 159.74, 128.0],
    ["M9", 159.74, 152.0], ["M9", 159.74, 156.0], ["M9", 159.74, 160.0], ["M9", 159.74, 164.0], ["M9", 159.74, 168.0],
    ["M9", 159.74, 192.0], ["M9", 159.74, 196.0], ["M9", 159.74, 200.0], ["M9", 159.74, 204.0], ["M9", 159.74, 208.0],
    ["M9", 159.74, 232.0], ["M9", 159.74, 236.0], ["M9", 159.74, 240.0], ["M9", 159.74, 244.0], ["M9", 159.74, 248.0],
    ["M9", 159.74, 272.0], ["M9", 159.74, 276.0], ["M9", 159.74, 280.0], ["M9", 159.74, 284.0], ["M9", 159.74, 288.0],
    ["M9", 159.74, 312.0], ["M9", 159.74, 316.0], ["M9", 159.74, 320.0], ["M9", 159.74, 324.0], ["M9", 159.74, 328.0],
    ["M9", 159.74, 352.0], ["M9", 159.74, 356.0], ["M9", 159.74, 360.0], ["M9", 159.74, 364.0], ["M9", 159.74, 368.0],
    ["M9", 159.74, 392.0], ["M9", 159.74, 396.0], ["M9", 159.74, 400.0], ["M9", 159.74, 404.0], ["M9", 159.74, 408.0],
    ["M9", 159.74, 432.0], ["M9", 159.74, 436.0], ["M9", 159.74, 440.0], ["M9", 159.74, 444.0], ["M9", 159.74, 448.0],
    ["M9", 159.74, 472.0], ["M9", 159.74, 476.0], ["M9", 159.74, 480.0], ["M9", 159.74, 484.0], ["M9", 159.74, 488.0],
    ["M9", 159.74, 512.0], ["M9", 159.74, 516.0], ["M9", 159.74, 520.0], ["M9", 159.74, 524.0], ["M9", 159.74, 528.0],
    ["M9", 159.74, 552.0], ["M9", 159.74, 556.0], ["M9", 159.74, 560.0], ["M9", 159.74, 564.0], ["M9", 159.74, 568.0],
    ["M9", 159.74, 592.0], ["M9", 159.74, 596.0], ["M9", 159.74, 600.0], ["M9", 159.74, 604.0], ["M9", 159.74, 608.0],
    ["M9", 159.74, 632.0], ["M9", 159.74, 636.0], ["M9", 159.74, 640.0], ["M9", 159.74, 644.0], ["M9", 159.74, 648.0],
    ["M9", 159.74, 672.0], ["M9", 159.74, 676.0], ["M9", 159.74, 680.0], ["M9", 159.74, 684.0], ["M9", 159.74, 688.0],
    ["M9", 159.74, 712.0], ["M9", 159.74, 716.0], ["M9", 159.74, 720.0], ["M9", 159.74, 724.0], ["M9", 159.74, 728.0],
    ["M9", 159.74, 752.0], ["M9", 159.74, 756.0], ["M9", 159.74, 760.0], ["M9", 159.74, 764.0], ["M9", 159.74, 768.0],
    ["M9", 159.74, 792.0], ["M9", 159.74, 796.0], ["M9", 159.74, 800.0], ["M9", 159.74, 804.0], ["M9", 159.74, 808.0],
    ["M9", 199.74, 32.0], ["M9", 199.74, 36.0], ["M9", 199.74, 40.0], ["M9", 199.74, 44.0], ["M9", 199.74, 48.0],
    ["M9", 199.74, 72.0], ["M9", 199.74, 76.0], ["M9", 199.74, 80.0], ["M9", 199.74, 84.0], ["M9", 199.74, 88.0],
    ["M9", 199.74, 112.0], ["M9", 199.74, 116.0], ["M9", 199.74, 120.0], ["M9", 199.74, 124.0], ["M9", 199.74, 128.0],
    ["M9", 199.74, 152.0], ["M9", 199.74, 156.0], ["M9", 199.74, 160.0], ["M9", 199.74, 164.0], ["M9", 199.74, 168.0],
    ["M9", 199.74, 192.0], ["M9", 199.74, 196.0], ["M9", 199.74, 200.0], ["M9", 199.74, 204.0], ["M9", 199.74, 208.0],
    ["M9", 199.74, 232.0], ["M9", 199.74, 236.0], ["M9", 199.74, 240.0], ["M9", 199.74, 244.0], ["M9", 199.74, 248.0],
    ["M9", 199.74, 272.0], ["M9", 199.74, 276.0], ["M9", 199.74, 280.0], ["M9", 199.74, 284.0], ["M9", 199.74, 288.0],
    ["M9", 199.74, 312.0], ["M9", 199.74, 316.0], ["M9", 199.74, 320.0], ["M9", 199.74, 324.0], ["M9", 199.74, 328.0],
    ["M9", 199.74, 352.0], ["M9", 199.74, 356.0], ["M9", 199.74, 360.0], ["M9", 199.74, 364.0], ["M9", 199.74, 368.0],
    ["M9", 199.74, 392.0], ["M9", 199.74, 396.0], ["M9", 199.74, 400.0], ["M9", 199.74, 404.0], ["M9", 199.74, 408.0],
    ["M9", 199.74, 432.0], ["M9", 199.74, 436.0], ["M9", 199.74, 440.0], ["M9", 199.74, 444.0], ["M9", 199.74, 448.0],
    ["M9", 199.74, 472.0], ["M9", 199.74, 476.0], ["M9", 199.74, 480.0], ["M9", 199.74, 484.0], ["M9", 199.74, 488.0],
    ["M9", 199.74, 512.0], ["M9", 199.74, 516.0], ["M9", 199.74, 520.0], ["M9", 199.74, 524.0], ["M9", 199.74, 528.0],
    ["M9", 199.74, 552.0], ["M9", 199.74, 556.0], ["M9", 199.74, 560.0], ["M9", 199.74, 564.0], ["M9", 199.74, 568.0],
    ["M9", 199.74, 592.0], ["M9", 199.74, 596.0], ["M9", 199.74, 600.0], ["M9", 199.74, 604.0], ["M9", 199.74, 608.0],
    ["M9", 199.74, 632.0], ["M9", 199.74, 636.0], ["M9", 199.74, 640.0], ["M9", 199.74, 644.0], ["M9", 199.74, 648.0],
    ["M9", 199.74, 672.0], ["M9", 199.74, 676.0], ["M9", 199.74, 680.0], ["M9", 199.74, 684.0], ["M9", 199.74, 688.0],
    ["M9", 199.74, 712.0], ["M9", 199.74, 716.0], ["M9", 199.74, 720.0], ["M9", 199.74, 724.0], ["M9", 199.74, 728.0],
    ["M9", 199.74, 752.0], ["M9", 199.74, 756.0], ["M9", 199.74, 760.0], ["M9", 199.74, 764.0], ["M9", 199.74, 768.0],
    ["M9", 199.74, 792.0], ["M9", 199.74, 796.0], ["M9", 199.74, 800.0], ["M9", 199.74, 804.0], ["M9", 199.74, 808.0],
    ["M9", 239.74, 32.0], ["M9", 239.74, 36.0], ["M9", 239.74, 40.0], ["M9", 239.74, 44.0], ["M9", 239.74, 48.0],
    ["M9", 239.74, 72.0], ["M9", 239.74, 76.0], ["M9", 239.74, 80.0], ["M9", 239.74, 84.0], ["M9", 239.74, 88.0],
    ["M9", 239.74, 112.0], ["M9", 239.74, 116.0], ["M9", 239.74, 120.0], ["M9", 239.74, 124.0], ["M9", 239.74, 128.0],
    ["M9", 239.74, 152.0], ["M9", 239.74, 156.0], ["M9", 239.74, 160.0], ["M9", 239.74, 164.0], ["M9", 239.74, 168.0],
    ["M9", 239.74, 192.0], ["M9", 239.74, 196.0], ["M9", 239.74, 200.0], ["M9", 239.74, 204.0], ["M9", 239.74, 208.0],
    ["M9", 239.74, 232.0], ["M9", 239.74, 236.0], ["M9", 239.74, 240.0], ["M9", 239.74, 244.0], ["M9", 239.74, 248.0],
    ["M9", 239.74, 272.0], ["M9", 239.74, 276.0], ["M9", 239.74, 280.0], ["M9", 239.74, 284.0], ["M9", 239.74, 288.0],
    ["M9", 239.74, 312.0], ["M9", 239.74, 316.0], ["M9", 239.74, 320.0], ["M9", 239.74, 324.0], ["M9", 239.74, 328.0],
    ["M9", 239.74, 352.0], ["M9", 239.74, 356.0], ["M9", 239.74, 360.0], ["M9", 239.74, 364.0], ["M9", 239.74, 368.0],
    ["M9", 239.74, 392.0], ["M9", 239.74, 396.0], ["M9", 239.74, 400.0], ["M9", 239.74, 404.0], ["M9", 239.74, 408.0],
    ["M9", 239.74, 432.0], ["M9", 239.74, 436.0], ["M9", 239.74, 440.0], ["M9", 239.74, 444.0], ["M9", 239.74, 448.0],
    ["M9", 239.74, 472.0], ["M9", 239.74, 476.0], ["M9", 239.74, 480.0], ["M9", 239.74, 484.0], ["M9", 239.74, 488.0],
    ["M9", 239.74, 512.0], ["M9", 239.74, 516.0], ["M9", 239.74, 520.0], ["M9", 239.74, 524.0], ["M9", 239.74, 528.0],
    ["M9", 239.74, 552.0], ["M9", 239.74, 556.0], ["M9", 239.74, 560.0], ["M9", 239.74, 564.0], ["M9", 239.74, 568.0],
    ["M9", 239.74, 592.0], ["M9", 239.74, 596.0], ["M9", 239.74, 600.0], ["M9", 239.74, 604.0], ["M9", 239.74, 608.0],
    ["M9", 239.74, 632.0], ["M9", 239.74, 636.0], ["M9", 239.74, 640.0], ["M9", 239.74, 644.0], ["M9", 239.74, 648.0],
    ["M9", 239.74, 672.0], ["M9", 239.74, 676.0], ["M9", 239.74, 680.0], ["M9", 239.74, 684.0], ["M9", 239.74, 688.0],
    ["M9", 239.74, 712.0], ["M9", 239.74, 716.0], ["M9", 239.74, 720.0], ["M9", 239.74, 724.0], ["M9", 239.74, 728.0],
    ["M9", 239.74, 752.0], ["M9", 239.74, 756.0], ["M9", 239.74, 760.0], ["M9", 239.74, 764.0], ["M9", 239.74, 768.0],
    ["M9", 239.74, 792.0], ["M9", 239.74, 796.0], ["M9", 239.74, 800.0], ["M9", 239.74, 804.0], ["M9", 239.74, 808.0],
    ["M9", 279.74, 32.0], ["M9", 279.74, 36.0], ["M9", 279.74, 40.0], ["M9", 279.74, 44.0], ["M9", 279.74, 48.0],
    ["M9", 279.74, 72.0], ["M9", 279.74, 76.0], ["M9", 279.74, 80.0], ["M9", 279.74, 84.0], ["M9", 279.74, 88.0],
    ["M9", 279.74, 112.0], ["M9", 279.74, 116.0], ["M9", 279.74, 120.0], ["M9", 279.74, 124.0], ["M9", 279.74, 128.0],
    ["M9", 279.74, 152.0], ["M9", 279.74, 156.0], ["M9", 279.74, 160.0], ["M9", 279.74, 164.0], ["M9", 279.74, 168.0],
    ["M9", 279.74, 192.0], ["M9", 279.74, 196.0], ["M9", 279.74, 200.0], ["M9", 279.74, 204.0], ["M9", 279.74, 208.0],
    ["M9", 279.74, 232.0], ["M9", 279.74, 236.0], ["M9", 279.74, 240.0], ["M9", 279.74, 244.0], ["M9", 279.74, 248.0],
    ["M9", 279.74, 272.0], ["M9", 279.74, 276.0], ["M9", 279.74, 280.0], ["M9", 279.74, 284.0], ["M9", 279.74, 288.0],
    ["M9", 279.74, 312.0], ["M9", 279.74, 316.0], ["M9", 279.74, 320.0], ["M9", 279.74, 324.0], ["M9", 279.74, 328.0],
    ["M9", 279.74, 352.0], ["M9", 279.74, 356.0], ["M9", 279.74, 360.0], ["M9", 279.74, 364.0], ["M9", 279.74, 368.0],
    ["M9", 279.74, 392.0], ["M9", 279.74, 396.0], ["M9", 279.74, 400.0], ["M9", 279.74, 404.0], ["M9", 279.74, 408.0],
    ["M9", 279.74, 432.0], ["M9", 279.74, 436.0], ["M9", 279.74, 440.0], ["M9", 279.74, 444.0], ["M9", 279.74, 448.0],
    ["M9", 279.74, 472.0], ["M9", 279.74, 476.0], ["M9", 279.74, 480.0], ["M9", 279.74, 484.0], ["M9", 279.74, 488.0],
    ["M9", 279.74, 512.0], ["M9", 279.74, 516.0], ["M9", 279.74, 520.0], ["M9", 279.74, 524.0], ["M9", 279.74, 528.0],
    ["M9", 279.74, 552.0], ["M9", 279.74, 556.0], ["M9", 279.74, 560.0], ["M9", 279.74, 564.0], ["M9", 279.74, 568.0],
    ["M9", 279.74, 592.0], ["M9", 279.74, 596.0], ["M9", 279.74, 600.0], ["M9", 279.74, 604.0], ["M9", 279.74, 608.0],
    ["M9", 279.74, 632.0], ["M9", 279.74, 636.0], ["M9", 279.74, 640.0], ["M9", 279.74, 644.0], ["M9", 279.74, 648.0],
    ["M9", 279.74, 672.0], ["M9", 279.74, 676.0], ["M9", 279.74, 680.0], ["M9", 279.74, 684.0], ["M9", 279.74, 688.0],
    ["M9", 279.74, 712.0], ["M9", 279.74, 716.0], ["M9", 279.74, 720.0], ["M9", 279.74, 724.0], ["M9", 279.74, 728.0],
    ["M9", 279.74, 752.0], ["M9", 279.74, 756.0], ["M9", 279.74, 760.0], ["M9", 279.74, 764.0], ["M9", 279.74, 768.0],
    ["M9", 279.74, 792.0], ["M9", 279.74, 796.0], ["M9", 279.74, 800.0], ["M9", 279.74, 804.0], ["M9", 279.74, 808.0],
    ["M9", 319.74, 32.0], ["M9", 319.74, 36.0], ["M9", 319.74, 40.0], ["M9", 319.74, 44.0], ["M9", 319.74, 48.0],
    ["M9", 319.74, 72.0], ["M9", 319.74, 76.0], ["M9", 319.74, 80.0], ["M9", 319.74, 84.0], ["M9", 319.74, 88.0],
    ["M9", 319.74, 112.0], ["M9", 319.74, 116.0], ["M9", 319.74, 120.0], ["M9", 319.74, 124.0], ["M9", 319.74, 128.0],
    ["M9", 319.74, 152.0], ["M9", 319.74, 156.0], ["M9", 319.74, 160.0], ["M9", 319.74, 164.0], ["M9", 319.74, 168.0],
    ["M9", 319.74, 192.0], ["M9", 319.74, 196.0], ["M9", 319.74, 200.0], ["M9", 319.74, 204.0], ["M9", 319.74, 208.0],
    ["M9", 319.74, 232.0], ["M9", 319.74, 236.0], ["M9", 319.74, 240.0], ["M9", 319.74, 244.0], ["M9", 319.74, 248.0],
    ["M9", 319.74, 272.0], ["M9", 319.74, 276.0], ["M9", 319.74, 280.0], ["M9", 319.74, 284.0], ["M9", 319.74, 288.0],
    ["M9", 319.74, 312.0], ["M9", 319.74, 316.0], ["M9", 319.74, 320.0], ["M9", 319.74, 324.0], ["M9", 319.74, 328.0],
    ["M9", 319.74, 352.0], ["M9", 319.74, 356.0], ["M9", 319.74, 360.0], ["M9", 319.74, 364.0], ["M9", 319.74, 368.0],
    ["M9", 319.74, 392.0], ["M9", 319.74, 396.0], ["M9", 319.74, 400.0], ["M9", 319.74, 404.0], ["M9", 319.74, 408.0],
    ["M9", 319.74, 432.0], ["M9", 319.74, 436.0], ["M9", 319.74, 440.0], ["M9", 319.74, 444.0], ["M9", 319.74, 448.0],
    ["M9", 319.74, 472.0], ["M9", 319.74, 476.0], ["M9", 319.74, 480.0], ["M9", 319.74, 484.0], ["M9", 319.74, 488.0],
    ["M9", 319.74, 512.0], ["M9", 319.74, 516.0], ["M9", 319.74, 520.0], ["M9", 319.74, 524.0], ["M9", 319.74, 528.0],
    ["M9", 319.74, 552.0], ["M9", 319.74, 556.0], ["M9", 319.74, 560.0], ["M9", 319.74, 564.0], ["M9", 319.74, 568.0],
    ["M9", 319.74, 592.0], ["M9", 319.74, 596.0], ["M9", 319.74, 600.0], ["M9", 319.74, 604.0], ["M9", 319.74, 608.0],
    ["M9", 319.74, 632.0], ["M9", 319.74, 636.0], ["M9", 319.74, 640.0], ["M9", 319.74, 644.0], ["M9", 319.74, 648.0],
    ["M9", 319.74, 672.0], ["M9", 319.74, 676.0], ["M9", 319.74, 680.0], ["M9", 319.74, 684.0], ["M9", 319.74, 688.0],
    ["M9", 319.74, 712.0], ["M9", 319.74, 716.0], ["M9", 319.74, 720.0], ["M9", 319.74, 724.0], ["M9", 319.74, 728.0],
    ["M9", 319.74, 752.0], ["M9", 319.74, 756.0], ["M9", 319.74, 760.0], ["M9", 319.74, 764.0], ["M9", 319.74, 768.0],
    ["M9", 319.74, 792.0], ["M9", 319.74, 796.0], ["M9", 319.74, 800.0], ["M9", 319.74, 804.0], ["M9", 319.74, 808.0],
    ["M9", 359.74, 32.0], ["M9", 359.74, 36.0], ["M9", 359.74, 40.0], ["M9", 359.74, 44.0], ["M9", 359.74, 48.0],
    ["M9", 359.74, 72.0], ["M9", 359.74, 76.0], ["M9", 359.74, 80.0], ["M9", 359.74, 84.0], ["M9", 359.74, 88.0],
    ["M9", 359.74, 112.0], ["M9", 359.74, 116.0], ["M9", 359.74, 120.0], ["M9", 359.74, 124.0], ["M9", 359.74, 128.0],
    ["M9", 359.74, 152.0], ["M9", 359.74, 156.0], ["M9", 359.74, 160.0], ["M9", 359.74, 164.0], ["M9", 359.74, 168.0],
    ["M9", 359.74, 192.0], ["M9", 359.74, 196.0], ["M9", 359.74, 200.0], ["M9", 359.74, 204.0], ["M9", 359.74, 208.0],
    ["M9", 359.74, 232.0], ["M9", 359.74, 236.0], ["M9", 359.74, 240.0], ["M9", 359.74, 244.0], ["M9", 359.74, 248.0],
    ["M9", 359.74, 272.0], ["M9", 359.74, 276.0], ["M9", 359.74, 280.0], ["M9", 359.74, 284.0], ["M9", 359.74, 288.0],
    ["M9", 359.74, 312.0], ["M9", 359.74, 316.0], ["M9", 359.74, 320.0], ["M9", 359.74, 324.0], ["M9", 359.74, 328.0],
    ["M9", 359.74, 352.0], ["M9", 359.74, 356.0], ["M9", 359.74, 360.0], ["M9", 359.74, 364.0], ["M9", 359.74, 368.0],
    ["M9", 359.74, 392.0], ["M9", 359.74, 396.0], ["M9", 359.74, 400.0], ["M9", 359.74, 404.0], ["M9", 359.74, 408.0],
    ["M9", 359.74, 432.0], ["M9", 359.74, 436.0], ["M9", 359.74, 440.0], ["M9", 359.74, 444.0], ["M9", 359.74, 448.0],
    ["M9", 359.74, 472.0], ["M9", 359.74, 476.0], ["M9", 359.74, 480.0], ["M9", 359.74, 484.0], ["M9", 359.74, 488.0],
    ["M9", 359.74, 512.0], ["M9", 359.74, 516.0], ["M9", 359.74, 520.0], ["M9", 359.74, 524.0], ["M9", 359.74, 528.0],
    ["M9", 359.74, 552.0], ["M9", 359.74, 556.0], ["M9", 359.74, 560.0], ["M9", 359.74, 564.0], ["M9", 359.74, 568.0],
    ["M9", 359.74, 592.0], ["M9", 359.74, 596.0], ["M9", 359.74, 600.0], ["M9", 359.74, 604.0], ["M9", 359.74, 608.0],
    ["M9", 359.74, 632.0], ["M9", 359.74, 636.0], ["M9", 359.74, 640.0], ["M9", 359.74, 644.0], ["M9", 359.74, 648.0],
    ["M9", 359.74, 672.0], ["M9", 359.74, 676.0], ["M9", 359.74, 680.0], ["M9", 359.74, 684.0], ["M9", 359.74, 688.0],
    ["M9", 359.74, 712.0], ["M9", 359.74, 716.0], ["M9", 359.74, 720.0], ["M9", 359.74, 724.0], ["M9", 359.74, 728.0],
    ["M9", 359.74, 752.0], ["M9", 359.74, 756.0], ["M9", 359.74, 760.0], ["M9", 359.74, 764.0], ["M9", 359.74, 768.0],
    ["M9", 359.74, 792.0], ["M9", 359.74, 796.0], ["M9", 359.74, 800.0], ["M9", 359.74, 804.0], ["M9", 359.74, 808.0],
    ["M9", 399.74, 32.0], ["M9", 399.74, 36.0], ["M9", 399.74, 40.0], ["M9", 399.74, 44.0], ["M9", 399.74, 48.0],
    ["M9", 399.74, 72.0], ["M9", 399.74, 76.0], ["M9", 399.74, 80.0], ["M9", 399.74, 84.0], ["M9", 399.74, 88.0],
    ["M9", 399.74, 112.0], ["M9", 399.74, 116.0], ["M9", 399.74, 120.0], ["M9", 399.74, 124.0], ["M9", 399.74, 128.0],
    ["M9", 399.74, 152.0], ["M9", 399.74, 156.0], ["M9", 399.74, 160.0], ["M9", 399.74, 164.0], ["M9", 399.74, 168.0],
    ["M9", 399.74, 192.0], ["M9", 399.74, 196.0], ["M9", 399.74, 200.0], ["M9", 399.74, 204.0], ["M9", 399.74, 208.0],
    ["M9", 399.74, 232.0], ["M9", 399.74, 236.0], ["M9", 399.74, 240.0], ["M9", 399.74, 244.0], ["M9", 399.74, 248.0],
    ["M9", 399.74, 272.0], ["M9", 399.74, 276.0], ["M9", 399.74, 280.0], ["M9", 399.74, 284.0], ["M9", 399.74, 288.0],
    ["M9", 399.74, 312.0], ["M9", 399.74, 316.0], ["M9", 399.74, 320.0], ["M9", 399.74, 324.0], ["M9", 399.74, 328.0],
    ["M9", 399.74, 352.0], ["M9", 399.74, 356.0], ["M9", 399.74, 360.0], ["M9", 399.74, 364.0], ["M9", 399.74, 368.0],
    ["M9", 399.74, 392.0], ["M9", 399.74, 396.0], ["M9", 399.74, 400.0], ["M9", 399.74, 404.0], ["M9", 399.74, 408.0],
    ["M9", 399.74, 432.0], ["M9", 399.74, 436.0], ["M9", 399.74, 440.0], ["M9", 399.74, 444.0], ["M9", 399.74, 448.0],
    ["M9", 399.74, 472.0], ["M9", 399.74, 476.0], ["M9", 399.74, 480.0], ["M9", 399.74, 484.0], ["M9", 399.74, 488.0],
    ["M9", 399.74, 512.0], ["M9", 399.74, 516.0], ["M9", 399.74, 520.0], ["M9", 399.74, 524.0], ["M9", 399.74, 528.0],
    ["M9", 399.74, 552.0], ["M9", 399.74, 556.0], ["M9", 399.74, 560.0], ["M9", 399.74, 564.0], ["M9", 399.74, 568.0],
    ["M9", 399.74, 592.0], ["M9", 399.74, 596.0], ["M9", 399.74, 600.0], ["M9", 399.74, 604.0], ["M9", 399.74, 608.0],
    ["M9", 399.74, 632.0], ["M9", 399.74, 636.0], ["M9", 399.74, 640.0], ["M9", 399.74, 644.0], ["M9", 399.74, 648.0],
    ["M9", 399.74, 672.0], ["M9", 399.74, 676.0], ["M9", 399.74, 680.0], ["M9", 399.74, 684.0], ["M9", 399.74, 688.0],
    ["M9", 399.74, 712.0], ["M9", 399.74, 716.0], ["M9", 399.74, 720.0], ["M9", 399.74, 724.0], ["M9", 399.74, 728.0],
    ["M9", 399.74, 752.0], ["M9", 399.74, 756.0], ["M9", 399.74, 760.0], ["M9", 399.74, 764.0], ["M9", 399.74, 768.0],
    ["M9", 399.74, 792.0], ["M9", 399.74, 796.0], ["M9", 399.74, 800.0], ["M9", 399.74, 804.0], ["M9", 399.74, 808.0],
]
sources.VSS = [
    ["M9", 19.74, 12.0], ["M9", 19.74, 16.0], ["M9", 19.74, 20.0], ["M9", 19.74, 24.0], ["M9", 19.74, 28.0],
    ["M9", 19.74, 52.0], ["M9", 19.74, 56.0], ["M9", 19.74, 60.0], ["M9", 19.74, 64.0], ["M9", 19.74, 68.0],
    ["M9", 19.74, 92.0], ["M9", 19.74, 96.0], ["M9", 19.74, 100.0], ["M9", 19.74, 104.0], ["M9", 19.74, 108.0],
    ["M9", 19.74, 132.0], ["M9", 19.74, 136.0], ["M9", 19.74, 140.0], ["M9", 19.74, 144.0], ["M9", 19.74, 148.0],
    ["M9", 19.74, 172.0], ["M9", 19.74, 176.0], ["M9", 19.74, 180.0], ["M9", 19.74, 184.0], ["M9", 19.74, 188.0],
    ["M9", 19.74, 212.0], ["M9", 19.74, 216.0], ["M9", 19.74, 220.0], ["M9", 19.74, 224.0], ["M9", 19.74, 228.0],
    ["M9", 19.74, 252.0], ["M9", 19.74, 256.0], ["M9", 19.74, 260.0], ["M9", 19.74, 264.0], ["M9", 19.74, 268.0],
    ["M9", 19.74, 292.0], ["M9", 19.74, 296.0], ["M9", 19.74, 300.0], ["M9", 19.74, 304.0], ["M9", 19.74, 308.0],
    ["M9", 19.74, 332.0], ["M9", 19.74, 336.0], ["M9", 19.74, 340.0], ["M9", 19.74, 344.0], ["M9", 19.74, 348.0],
    ["M9", 19.74, 372.0], ["M9", 19.74, 376.0], ["M9", 19.74, 380.0], ["M9", 19.74, 384.0], ["M9", 19.74, 388.0],
    ["M9", 19.74, 412.0], ["M9", 19.74, 416.0], ["M9", 19.74, 420.0], ["M9", 19.74, 424.0], ["M9", 19.74, 428.0],
    ["M9", 19.74, 452.0], ["M9", 19.74, 456.0], ["M9", 19.74, 460.0], ["M9", 19.74, 464.0], ["M9", 19.74, 468.0],
    ["M9", 19.74, 492.0], ["M9", 19.74, 496.0], ["M9", 19.74, 500.0], ["M9", 19.74, 504.0], ["M9", 19.74, 508.0],
    ["M9", 19.74, 532.0], ["M9", 19.74, 536.0], ["M9", 19.74, 540.0], ["M9", 19.74, 544.0], ["M9", 19.74, 548.0],
    ["M9", 19.74, 572.0], ["M9", 19.74, 576.0], ["M9", 19.74, 580.0], ["M9", 19.74, 584.0], ["M9", 19.74, 588.0],
    ["M9", 19.74, 612.0], ["M9", 19.74, 616.0], ["M9", 19.74, 620.0], ["M9", 19.74, 624.0], ["M9", 19.74, 628.0],
    ["M9", 19.74, 652.0], ["M9", 19.74, 656.0], ["M9", 19.74, 660.0], ["M9", 19.74, 664.0], ["M9", 19.74, 668.0],
    ["M9", 19.74, 692.0], ["M9", 19.74, 696.0], ["M9", 19.74, 700.0], ["M9", 19.74, 704.0], ["M9", 19.74, 708.0],
    ["M9", 19.74, 732.0], ["M9", 19.74, 736.0], ["M9", 19.74, 740.0], ["M9", 19.74, 744.0], ["M9", 19.74, 748.0],
    ["M9", 19.74, 772.0], ["M9", 19.74, 776.0], ["M9", 19.74, 780.0], ["M9", 19.74, 784.0], ["M9", 19.74, 788.0],
    ["M9", 59.74, 12.0], ["M9", 59.74, 16.0], ["M9", 59.74, 20.0], ["M9", 59.74, 24.0], ["M9", 59.74, 28.0],
    ["M9", 59.74, 52.0], ["M9", 59.74, 56.0], ["M9", 59.74, 60.0], ["M9", 59.74, 64.0], ["M9", 59.74, 68.0],
    ["M9", 59.74, 92.0], ["M9", 59.74, 96.0], ["M9", 59.74, 100.0], ["M9", 59.74, 104.0], ["M9", 59.74, 108.0],
    ["M9", 59.74, 132.0], ["M9", 59.74, 136.0], ["M9", 59.74, 140.0], ["M9", 59.74, 144.0], ["M9", 59.74, 148.0],
    ["M9", 59.74, 172.0], ["M9", 59.74, 176.0], ["M9", 59.74, 180.0], ["M9", 59.74, 184.0], ["M9", 59.74, 188.0],
    ["M9", 59.74, 212.0], ["M9", 59.74, 216.0], ["M9", 59.74, 220.0], ["M9", 59.74, 224.0], ["M9", 59.74, 228.0],
    ["M9", 59.74, 252.0], ["M9", 59.74, 256.0], ["M9", 59.74, 260.0], ["M9", 59.74, 264.0], ["M9", 59.74, 268.0],
    ["M9", 59.74, 292.0], ["M9", 59.74, 296.0], ["M9", 59.74, 300.0], ["M9", 59.74, 304.0], ["M9", 59.74, 308.0],
    ["M9", 59.74, 332.0], ["M9", 59.74, 336.0], ["M9", 59.74, 340.0], ["M9", 59.74, 344.0], ["M9", 59.74, 348.0],
    ["M9", 59.74, 372.0], ["M9", 59.74, 376.0], ["M9", 59.74, 380.0], ["M9", 59.74, 384.0], ["M9", 59.74, 388.0],
    ["M9", 59.74, 412.0], ["M9", 59.74, 416.0], ["M9", 59.74, 420.0], ["M9", 59.74, 424.0], ["M9", 59.74, 428.0],
    ["M9", 59.74, 452.0], ["M9", 59.74, 456.0], ["M9", 59.74, 460.0], ["M9", 59.74, 464.0], ["M9", 59.74, 468.0],
    ["M9", 59.74, 492.0], ["M9", 59.74, 496.0], ["M9", 59.74, 500.0], ["M9", 59.74, 504.0], ["M9", 59.74, 508.0],
    ["M9", 59.74, 532.0], ["M9", 59.74, 536.0], ["M9", 59.74, 540.0], ["M9", 59.74, 544.0], ["M9", 59.74, 548.0],
    ["M9", 59.74, 572.0], ["M9", 59.74, 576.0], ["M9", 59.74, 580.0], ["M9", 59.74, 584.0], ["M9", 59.74, 588.0],
    ["M9", 59.74, 612.0], ["M9", 59.74, 616.0], ["M9", 59.74, 620.0], ["M9", 59.74, 624.0], ["M9", 59.74, 628.0],
    ["M9", 59.74, 652.0], ["M9", 59.74, 656.0], ["M9", 59.74, 660.0], ["M9", 59.74, 664.0], ["M9", 59.74, 668.0],
    ["M9", 59.74, 692.0], ["M9", 59.74, 696.0], ["M9", 59.74, 700.0], ["M9", 59.74, 704.0], ["M9", 59.74, 708.0],
    ["M9", 59.74, 732.0], ["M9", 59.74, 736.0], ["M9", 59.74, 740.0], ["M9", 59.74, 744.0], ["M9", 59.74, 748.0],
    ["M9", 59.74, 772.0], ["M9", 59.74, 776.0], ["M9", 59.74, 780.0], ["M9", 59.74, 784.0], ["M9", 59.74, 788.0],
    ["M9", 99.74, 12.0], ["M9", 99.74, 16.0], ["M9", 99.74, 20.0], ["M9", 99.74, 24.0], ["M9", 99.74, 28.0],
    ["M9", 99.74, 52.0], ["M9", 99.74, 56.0], ["M9", 99.74, 60.0], ["M9", 99.74, 64.0], ["M9", 99.74, 68.0],
    ["M9", 99.74, 92.0], ["M9", 99.74, 96.0], ["M9", 99.74, 100.0], ["M9", 99.74, 104.0], ["M9", 99.74, 108.0],
    ["M9", 99.74, 132.0], ["M9", 99.74, 136.0], ["M9", 99.74, 140.0], ["M9", 99.74, 144.0], ["M9", 99.74, 148.0],
    ["M9", 99.74, 172.0], ["M9", 99.74, 176.0], ["M9", 99.74, 180.0], ["M9", 99.74, 184.0], ["M9", 99.74, 188.0],
    ["M9", 99.74, 212.0], ["M9", 99.74, 216.0], ["M9", 99.74, 220.0], ["M9", 99.74, 224.0], ["M9", 99.74, 228.0],
    ["M9", 99.74, 252.0], ["M9", 99.74, 256.0], ["M9", 99.74, 260.0], ["M9", 99.74, 264.0], ["M9", 99.74, 268.0],
    ["M9", 99.74, 292.0], ["M9", 99.74, 296.0], ["M9", 99.74, 300.0], ["M9", 99.74, 304.0], ["M9", 99.74, 308.0],
    ["M9", 99.74, 332.0], ["M9", 99.74, 336.0], ["M9", 99.74, 340.0], ["M9", 99.74, 344.0], ["M9", 99.74, 348.0],
    ["M9", 99.74, 372.0], ["M9", 99.74, 376.0], ["M9", 99.74, 380.0], ["M9", 99.74, 384.0], ["M9", 99.74, 388.0],
    ["M9", 99.74, 412.0], ["M9", 99.74, 416.0], ["M9", 99.74, 420.0], ["M9", 99.74, 424.0], ["M9", 99.74, 428.0],
    ["M9", 99.74, 452.0], ["M9", 99.74, 456.0], ["M9", 99.74, 460.0], ["M9", 99.74, 464.0], ["M9", 99.74, 468.0],
    ["M9", 99.74, 492.0], ["M9", 99.74, 496.0], ["M9", 99.74, 500.0], ["M9", 99.74, 504.0], ["M9", 99.74, 508.0],
    ["M9", 99.74, 532.0], ["M9", 99.74, 536.0], ["M9", 99.74, 540.0], ["M9", 99.74, 544.0], ["M9", 99.74, 548.0],
    ["M9", 99.74, 572.0], ["M9", 99.74, 576.0], ["M9", 99.74, 580.0], ["M9", 99.74, 584.0], ["M9", 99.74, 588.0],
    ["M9", 99.74, 612.0], ["M9", 99.74, 616.0], ["M9", 99.74, 620.0], ["M9", 99.74, 624.0], ["M9", 99.74, 628.0],
    ["M9", 99.74, 652.0], ["M9", 99.74, 656.0], ["M9", 99.74, 660.0], ["M9", 99.74, 664.0], ["M9", 99.74, 668.0],
    ["M9", 99.74, 692.0], ["M9", 99.74, 696.0], ["M9", 99.74, 700.0], ["M9", 99.74, 704.0], ["M9", 99.74, 708.0],
    ["M9", 99.74, 732.0], ["M9", 99.74, 736.0], ["M9", 99.74, 740.0], ["M9", 99.74, 744.0], ["M9", 99.74, 748.0],
    ["M9", 99.74, 772.0], ["M9", 99.74, 776.0], ["M9", 99.74, 780.0], ["M9", 99.74, 784.0], ["M9", 99.74, 788.0],
    ["M9", 139.74, 12.0], ["M9", 139.74, 16.0], ["M9", 139.74, 20.0], ["M9", 139.74, 24.0], ["M9", 139.74, 28.0],
    ["M9", 139.74, 52.0], ["M9", 139.74, 56.0], ["M9", 139.74, 60.0], ["M9", 139.74, 64.0], ["M9", 139.74, 68.0],
    ["M9", 139.74, 92.0], ["M9", 139.74, 96.0], ["M9", 139.74, 100.0], ["M9", 139.74, 104.0], ["M9", 139.74, 108.0],
    ["M9", 139.74, 132.0], ["M9", 139.74, 136.0], ["M9", 139.74, 140.0], ["M9", 139.74, 144.0], ["M9", 139.74, 148.0],
    ["M9", 139.74, 172.0], ["M9", 139.74, 176.0], ["M9", 139.74, 180.0], ["M9", 139.74, 184.0], ["M9", 139.74, 188.0],
    ["M9", 139.74, 212.0], ["M9", 139.74, 216.0], ["M9", 139.74, 220.0], ["M9", 139.74, 224.0], ["M9", 139.74, 228.0],
    ["M9", 139.74, 252.0], ["M9", 139.74, 256.0], ["M9", 139.74, 260.0], ["M9", 139.74, 264.0], ["M9", 139.74, 268.0],
    ["M9", 139.74, 292.0], ["M9", 139.74, 296.0], ["M9", 139.74, 300.0], ["M9", 139.74, 304.0], ["M9", 139.74, 308.0],
    ["M9", 139.74, 332.0], ["M9", 139.74, 336.0], ["M9", 139.74, 340.0], ["M9", 139.74, 344.0], ["M9", 139.74, 348.0],
    ["M9", 139.74, 372.0], ["M9", 139.74, 376.0], ["M9", 139.74, 380.0], ["M9", 139.74, 384.0], ["M9", 139.74, 388.0],
    ["M9", 139.74, 412.0], ["M9", 139.74, 416.0], ["M9", 139.74, 420.0], ["M9", 139.74, 424.0], ["M9", 139.74, 428.0],
    ["M9", 139.74, 452.0], ["M9", 139.74, 456.0], ["M9", 139.74, 460.0], ["M9", 139.74, 464.0], ["M9", 139.74, 468.0],
    ["M9", 139.74, 492.0], ["M9", 139.74, 496.0], ["M9", 139.74, 500.0], ["M9", 139.74, 504.0], ["M9", 139.74, 508.0],
    ["M9", 139.74, 532.0], ["M9", 139.74, 536.0], ["M9", 139.74, 540.0], ["M9", 139.74, 544.0], ["M9", 139.74, 548.0],
    ["M9", 139.74, 572.0], ["M9", 139.74, 576.0], ["M9", 139.74, 580.0], ["M9", 139.74, 584.0], ["M9", 139.74, 588.0],
    ["M9", 139.74, 612.0], ["M9", 139.74, 616.0], ["M9", 139.74, 620.0], ["M9", 139.74, 624.0], ["M9", 139.74, 628.0],
    ["M9", 139.74, 652.0], ["M9", 139.74, 656.0], ["M9", 139.74, 660.0], ["M9", 139.74, 664.0], ["M9", 139.74, 668.0],
    ["M9", 139.74, 692.0], ["M9", 139.74, 696.0], ["M9", 139.74, 700.0], ["M9", 139.74, 704.0], ["M9", 139.74, 708.0],
    ["M9", 139.74, 732.0], ["M9", 139.74, 736.0], ["M9", 139.74, 740.0], ["M9", 139.74, 744.0], ["M9", 139.74, 748.0],
    ["M9", 139.74, 772.0], ["M9", 139.74, 776.0], ["M9", 139.74, 780.0], ["M9", 139.74, 784.0], ["M9", 139.74, 788.0],
    ["M9", 179.74, 12.0], ["M9", 179.74, 16.0], ["M9", 179.74, 20.0], ["M9", 179.74, 24.0], ["M9", 179.74, 28.0],
    ["M9", 179.74, 52.0], ["M9", 179.74, 56.0], ["M9", 179.74, 60.0], ["M9", 179.74, 64.0], ["M9", 179.74, 68.0],
    ["M9", 179.74, 92.0], ["M9", 179.74, 96.0], ["M9", 179.74, 100.0], ["M9", 179.74, 104.0], ["M9", 179.74, 108.0],
    ["M9", 179.74, 132.0], ["M9", 179.74, 136.0], ["M9", 179.74, 140.0], ["M9", 179.74, 144.0], ["M9", 179.74, 148.0],
    ["M9", 179.74, 172.0], ["M9", 179.74, 176.0], ["M9", 179.74, 180.0], ["M9", 179.74, 184.0], ["M9", 179.74, 188.0],
    ["M9", 179.74, 212.0], ["M9", 179.74, 216.0], ["M9", 179.74, 220.0], ["M9", 179.74, 224.0], ["M9", 179.74, 228.0],
    ["M9", 179.74, 252.0], ["M9", 179.74, 256.0], ["M9", 179.74, 260.0], ["M9", 179.74, 264.0], ["M9", 179.74, 268.0],
    ["M9", 179.74, 292.0], ["M9", 179.74, 296.0], ["M9", 179.74, 300.0], ["M9", 179.74, 304.0], ["M9", 179.74, 308.0],
    ["M9", 179.74, 332.0], ["M9", 179.74, 336.0], ["M9", 179.74, 340.0], ["M9", 179.74, 344.0], ["M9", 179.74, 348.0],
    ["M9", 179.74, 372.0], ["M9", 179.74, 376.0], ["M9", 179.74, 380.0], ["M9", 179.74, 384.0], ["M9", 179.74, 388.0],
    ["M9", 179.74, 412.0], ["M9", 179.74, 416.0], ["M9", 179.74, 420.0], ["M9", 179.74, 424.0], ["M9", 179.74, 428.0],
    ["M9", 179.74, 452.0], ["M9", 179.74, 456.0], ["M9", 179.74, 460.0], ["M9", 179.74, 464.0], ["M9", 179.74, 468.0],
    ["M9", 179.74, 492.0], ["M9", 179.74, 496.0], ["M9", 179.74, 500.0], ["M9", 179.74, 504.0], ["M9", 179.74, 508.0],
    ["M9", 179.74, 532.0], ["M9", 179.74, 536.0], ["M9", 179.74, 540.0], ["M9", 179.74, 544.0], ["M9", 179.74, 548.0],
    ["M9", 179.74, 572.0], ["M9", 179.74, 576.0], ["M9", 179.74, 580.0], ["M9", 179.74, 584.0], ["M9", 179.74, 588.0],
    ["M9", 179.74, 612.0], ["M9", 179.74, 616.0], ["M9", 179.74, 620.0], ["M9", 179.74, 624.0], ["M9", 179.74, 628.0],
    ["M9", 179.74, 652.0], ["M9", 179.74, 656.0], ["M9", 179.74, 660.0], ["M9", 179.74, 664.0], ["M9", 179.74, 668.0],
    ["M9", 179.74, 692.0], ["M9", 179.74, 696.0], ["M9", 179.74, 700.0], ["M9", 179.74, 704.0], ["M9", 179.74, 708.0],
    ["M9", 179.74, 732.0], ["M9", 179.74, 736.0], ["M9", 179.74, 740.0], ["M9", 179.74, 744.0], ["M9", 179.74, 748.0],
    ["M9", 179.74, 772.0], ["M9", 179.74, 776.0], ["M9", 179.74, 780.0], ["M9", 179.74, 784.0], ["M9", 179.74, 788.0],
    ["M9", 219.74, 12.0], ["M9", 219.74, 16.0], ["M9", 219.74, 20.0], ["M9", 219.74, 24.0], ["M9", 219.74, 28.0],
    ["M9", 219.74, 52.0], ["M9", 219.74, 56.0], ["M9", 219.74, 60.0], ["M9", 219.74, 64.0], ["M9", 219.74, 68.0],
    ["M9", 219.74, 92.0], ["M9", 219.74, 96.0], ["M9", 219.74, 100.0], ["M9", 219.74, 104.0], ["M9", 219.74, 108.0],
    ["M9", 219.74, 132.0], ["M9", 219.74, 136.0], ["M9", 219.74, 140.0], ["M9", 219.74, 144.0], ["M9", 219.74, 148.0],
    ["M9", 219.74, 172.0], ["M9", 219.74, 176.0], ["M9", 219.74, 180.0], ["M9", 219.74, 184.0], ["M9", 219.74, 188.0],
    ["M9", 219.74, 212.0], ["M9", 219.74, 216.0], ["M9", 219.74, 220.0], ["M9", 219.74, 224.0], ["M9", 219.74, 228.0],
    ["M9", 219.74, 252.0], ["M9", 219.74, 256.0], ["M9", 219.74, 260.0], ["M9", 219.74, 264.0], ["M9", 219.74, 268.0],
    ["M9", 219.74, 292.0], ["M9", 219.74, 296.0], ["M9", 219.74, 300.0], ["M9", 219.74, 304.0], ["M9", 219.74, 308.0],
    ["M9", 219.74, 332.0], ["M9", 219.74, 336.0], ["M9", 219.74, 340.0], ["M9", 219.74, 344.0], ["M9", 219.74, 348.0],
    ["M9", 219.74, 372.0], ["M9", 219.74, 376.0], ["M9", 219.74, 380.0], ["M9", 219.74, 384.0], ["M9", 219.74, 388.0],
    ["M9", 219.74, 412.0], ["M9", 219.74, 416.0], ["M9", 219.74, 420.0], ["M9", 219.74, 424.0], ["M9", 219.74, 428.0],
    ["M9", 219.74, 452.0], ["M9", 219.74, 456.0], ["M9", 219.74, 460.0], ["M9", 219.74, 464.0], ["M9", 219.74, 468.0],
    ["M9", 219.74, 492.0], ["M9", 219.74, 496.0], ["M9", 219.74, 500.0], ["M9", 219.74, 504.0], ["M9", 219.74, 508.0],
    ["M9", 219.74, 532.0], ["M9", 219.74, 536.0], ["M9", 219.74, 540.0], ["M9", 219.74, 544.0], ["M9", 219.74, 548.0],
    ["M9", 219.74, 572.0], ["M9", 219.74, 576.0], ["M9", 219.74, 580.0], ["M9", 219.74, 584.0], ["M9", 219.74, 588.0],
    ["M9", 219.74, 612.0], ["M9", 219.74, 616.0], ["M9", 219.74, 620.0], ["M9", 219.74, 624.0], ["M9", 219.74, 628.0],
    ["M9", 219.74, 652.0], ["M9", 219.74, 656.0], ["M9", 219.74, 660.0], ["M9", 219.74, 664.0], ["M9", 219.74, 668.0],
    ["M9", 219.74, 692.0], ["M9", 219.74, 696.0], ["M9", 219.74, 700.0], ["M9", 219.74, 704.0], ["M9", 219.74, 708.0],
    ["M9", 219.74, 732.0], ["M9", 219.74, 736.0], ["M9", 219.74, 740.0], ["M9", 219.74, 744.0], ["M9", 219.74, 748.0],
    ["M9", 219.74, 772.0], ["M9", 219.74, 776.0], ["M9", 219.74, 780.0], ["M9", 219.74, 784.0], ["M9", 219.74, 788.0],
    ["M9", 259.74, 12.0], ["M9", 259.74, 16.0], ["M9", 259.74, 20.0], ["M9", 259.74, 24.0], ["M9", 259.74, 28.0],
    ["M9", 259.74, 52.0], ["M9", 259.74, 56.0], ["M9", 259.74, 60.0], ["M9", 259.74, 64.0], ["M9", 259.74, 68.0],
    ["M9", 259.74, 92.0], ["M9", 259.74, 96.0], ["M9", 259.74, 100.0], ["M9", 259.74, 104.0], ["M9", 259.74, 108.0],
    ["M9", 259.74, 132.0], ["M9", 259.74, 136.0], ["M9", 259.74, 140.0], ["M9", 259.74, 144.0], ["M9", 259.74, 148.0],
    ["M9", 259.74, 172.0], ["M9", 259.74, 176.0], ["M9", 259.74, 180.0], ["M9", 259.74, 184.0], ["M9", 259.74, 188.0],
    ["M9", 259.74, 212.0], ["M9", 259.74, 216.0], ["M9", 259.74, 220.0], ["M9", 259.74, 224.0], ["M9", 259.74, 228.0],
    ["M9", 259.74, 252.0], ["M9", 259.74, 256.0], ["M9", 259.74, 260.0], ["M9", 259.74, 264.0], ["M9", 259.74, 268.0],
    ["M9", 259.74, 292.0], ["M9", 259.74, 296.0], ["M9", 259.74, 300.0], ["M9", 259.74, 304.0], ["M9", 259.74, 308.0],
    ["M9", 259.74, 332.0], ["M9", 259.74, 336.0], ["M9", 259.74, 340.0], ["M9", 259.74, 344.0], ["M9", 259.74, 348.0],
    ["M9", 259.74, 372.0], ["M9", 259.74, 376.0], ["M9", 259.74, 380.0], ["M9", 259.74, 384.0], ["M9", 259.74, 388.0],
    ["M9", 259.74, 412.0], ["M9", 259.74, 416.0], ["M9", 259.74, 420.0], ["M9", 259.74, 424.0], ["M9", 259.74, 428.0],
    ["M9", 259.74, 452.0], ["M9", 259.74, 456.0], ["M9", 259.74, 460.0], ["M9", 259.74, 464.0], ["M9", 259.74, 468.0],
    ["M9", 259.74, 492.0], ["M9", 259.74, 496.0], ["M9", 259.74, 500.0], ["M9", 259.74, 504.0], ["M9", 259.74, 508.0],
    ["M9", 259.74, 532.0], ["M9", 259.74, 536.0], ["M9", 259.74, 540.0], ["M9", 259.74, 544.0], ["M9", 259.74, 548.0],
    ["M9", 259.74, 572.0], ["M9", 259.74, 576.0], ["M9", 259.74, 580.0], ["M9", 259.74, 584.0], ["M9", 259.74, 588.0],
    ["M9", 259.74, 612.0], ["M9", 259.74, 616.0], ["M9", 259.74, 620.0], ["M9", 259.74, 624.0], ["M9", 259.74, 628.0],
    ["M9", 259.74, 652.0], ["M9", 259.74, 656.0], ["M9", 259.74, 660.0], ["M9", 259.74, 664.0], ["M9", 259.74, 668.0],
    ["M9", 259.74, 692.0], ["M9", 259.74, 696.0], ["M9", 259.74, 700.0], ["M9", 259.74, 704.0], ["M9", 259.74, 708.0],
    ["M9", 259.74, 732.0], ["M9", 259.74, 736.0], ["M9", 259.74, 740.0], ["M9", 259.74, 744.0], ["M9", 259.74, 748.0],
    ["M9", 259.74, 772.0], ["M9", 259.74, 776.0], ["M9", 259.74, 780.0], ["M9", 259.74, 784.0], ["M9", 259.74, 788.0],
    ["M9", 299.74, 12.0], ["M9", 299.74, 16.0], ["M9", 299.74, 20.0], ["M9", 299.74, 24.0], ["M9", 299.74, 28.0],
    ["M9", 299.74, 52.0], ["M9", 299.74, 56.0], ["M9", 299.74, 60.0], ["M9", 299.74, 64.0], ["M9", 299.74, 68.0],
    ["M9", 299.74, 92.0], ["M9", 299.74, 96.0], ["M9", 299.74, 100.0], ["M9", 299.74, 104.0], ["M9", 299.74, 108.0],
    ["M9", 299.74, 132.0], ["M9", 299.74, 136.0], ["M9", 299.74, 140.0], ["M9", 299.74, 144.0], ["M9", 299.74, 148.0],
    ["M9", 299.74, 172.0], ["M9", 299.74, 176.0], ["M9", 299.74, 180.0], ["M9", 299.74, 184.0], ["M9", 299.74, 188.0],
    ["M9", 299.74, 212.0], ["M9", 299.74, 216.0], ["M9", 299.74, 220.0], ["M9", 299.74, 224.0], ["M9", 299.74, 228.0],
    ["M9", 299.74, 252.0], ["M9", 299.74, 256.0], ["M9", 299.74, 260.0], ["M9", 299.74, 264.0], ["M9", 299.74, 268.0],
    ["M9", 299.74, 292.0], ["M9", 299.74, 296.0], ["M9", 299.74, 300.0], ["M9", 299.74, 304.0], ["M9", 299.74, 308.0],
    ["M9", 299.74, 332.0], ["M9", 299.74, 336.0], ["M9", 299.74, 340.0], ["M9", 299.74, 344.0], ["M9", 299.74, 348.0],
    ["M9", 299.74, 372.0], ["M9", 299.74, 376.0], ["M9", 299.74, 380.0], ["M9", 299.74, 384.0], ["M9", 299.74, 388.0],
    ["M9", 299.74, 412.0], ["M9", 299.74, 416.0], ["M9", 299.74, 420.0], ["M9", 299.74, 424.0], ["M9", 299.74, 428.0],
    ["M9", 299.74, 452.0], ["M9", 299.74, 456.0], ["M9", 299.74, 460.0], ["M9", 299.74, 464.0], ["M9", 299.74, 468.0],
    ["M9", 299.74, 492.0], ["M9", 299.74, 496.0], ["M9", 299.74, 500.0], ["M9", 299.74, 504.0], ["M9", 299.74, 508.0],
    ["M9", 299.74, 532.0], ["M9", 299.74, 536.0], ["M9", 299.74, 540.0], ["M9", 299.74, 544.0], ["M9", 299.74, 548.0],
    ["M9", 299.74, 572.0], ["M9", 299.74, 576.0], ["M9", 299.74, 580.0], ["M9", 299.74, 584.0], ["M9", 299.74, 588.0],
    ["M9", 299.74, 612.0], ["M9", 299.74, 616.0], ["M9", 299.74, 620.0], ["M9", 299.74, 624.0], ["M9", 299.74, 628.0],
    ["M9", 299.74, 652.0], ["M9", 299.74, 656.0], ["M9", 299.74, 660.0], ["M9", 299.74, 664.0], ["M9", 299.74, 668.0],
    ["M9", 299.74, 692.0], ["M9", 299.74, 696.0], ["M9", 299.74, 700.0], ["M9", 299.74, 704.0], ["M9", 299.74, 708.0],
    ["M9", 299.74, 732.0], ["M9", 299.74, 736.0], ["M9", 299.74, 740.0], ["M9", 299.74, 744.0], ["M9", 299.74, 748.0],
    ["M9", 299.74, 772.0], ["M9", 299.74, 776.0], ["M9", 299.74, 780.0], ["M9", 299.74, 784.0], ["M9", 299.74, 788.0],
    ["M9", 339.74, 12.0], ["M9", 339.74, 16.0], ["M9", 339.74, 20.0], ["M9", 339.74, 24.0], ["M9", 339.74, 28.0],
    ["M9", 339.74, 52.0], ["M9", 339.74, 56.0], ["M9", 339.74, 60.0], ["M9", 339.74, 64.0], ["M9", 339.74, 68.0],
    ["M9", 339.74, 92.0], ["M9", 339.74, 96.0], ["M9", 339.74, 100.0], ["M9", 339.74, 104.0], ["M9", 339.74, 108.0],
    ["M9", 339.74, 132.0], ["M9", 339.74, 136.0], ["M9", 339.74, 140.0], ["M9", 339.74, 144.0], ["M9", 339.74, 148.0],
    ["M9", 339.74, 172.0], ["M9", 339.74, 176.0], ["M9", 339.74, 180.0], ["M9", 339.74, 184.0], ["M9", 339.74, 188.0],
    ["M9", 339.74, 212.0], ["M9", 339.74, 216.0], ["M9", 339.74, 220.0], ["M9", 339.74, 224.0], ["M9", 339.74, 228.0],
    ["M9", 339.74, 252.0], ["M9", 339.74, 256.0], ["M9", 339.74, 260.0], ["M9", 339.74, 264.0], ["M9", 339.74, 268.0],
    ["M9", 339.74, 292.0], ["M9", 339.74, 296.0], ["M9", 339.74, 300.0], ["M9", 339.74, 304.0], ["M9", 339.74, 308.0],
    ["M9", 339.74, 332.0], ["M9", 339.74, 336.0], ["M9", 339.74, 340.0], ["M9", 339.74, 344.0], ["M9", 339.74, 348.0],
    ["M9", 339.74, 372.0], ["M9", 339.74, 376.0], ["M9", 339.74, 380.0], ["M9", 339.74, 384.0], ["M9", 339.74, 388.0],
    ["M9", 339.74, 412.0], ["M9", 339.74, 416.0], ["M9", 339.74, 420.0], ["M9", 339.74, 424.0], ["M9", 339.74, 428.0],
    ["M9", 339.74, 452.0], ["M9", 339.74, 456.0], ["M9", 339.74, 460.0], ["M9", 339.74, 464.0], ["M9", 339.74, 468.0],
    ["M9", 339.74, 492.0], ["M9", 339.74, 496.0], ["M9", 339.74, 500.0], ["M9", 339.74, 504.0], ["M9", 339.74, 508.0],
    ["M9", 339.74, 532.0], ["M9", 339.74, 536.0], ["M9", 339.74, 540.0], ["M9", 339.74, 544.0], ["M9", 339.74, 548.0],
    ["M9", 339.74, 572.0], ["M9", 339.74, 576.0], ["M9", 339.74, 580.0], ["M9", 339.74, 584.0], ["M9", 339.74, 588.0],
    ["M9", 339.74, 612.0], ["M9", 339.74, 616.0], ["M9", 339.74, 620.0], ["M9", 339.74, 624.0], ["M9", 339.74, 628.0],
    ["M9", 339.74, 652.0], ["M9", 339.74, 656.0], ["M9", 339.74, 660.0], ["M9", 339.74, 664.0], ["M9", 339.74, 668.0],
    ["M9", 339.74, 692.0], ["M9", 339.74, 696.0], ["M9", 339.74, 700.0], ["M9", 339.74, 704.0], ["M9", 339.74, 708.0],
    ["M9", 339.74, 732.0], ["M9", 339.74, 736.0], ["M9", 339.74, 740.0], ["M9", 339.74, 744.0], ["M9", 339.74, 748.0],
    ["M9", 339.74, 772.0], ["M9", 339.74, 776.0], ["M9", 339.74, 780.0], ["M9", 339.74, 784.0], ["M9", 339.74, 788.0],
    ["M9", 379.74, 12.0], ["M9", 379.74, 16.0], ["M9", 379.74, 20.0], ["M9", 379.74, 24.0], ["M9", 379.74, 28.0],
    ["M9", 379.74, 52.0], ["M9", 379.74, 56.0], ["M9", 379.74, 60.0], ["M9", 379.74, 64.0], ["M9", 379.74, 68.0],
    ["M9", 379.74, 92.0], ["M9", 379.74, 96.0], ["M9", 379.74, 100.0], ["M9", 379.74, 104.0], ["M9", 379.74, 108.0],
    ["M9", 379.74, 132.0], ["M9", 379.74, 136.0], ["M9", 379.74, 140.0], ["M9", 379.74, 144.0], ["M9", 379.74, 148.0],
    ["M9", 379.74, 172.0], ["M9", 379.74, 176.0], ["M9", 379.74, 180.0], ["M9", 379.74, 184.0], ["M9", 379.74, 188.0],
    ["M9", 379.74, 212.0], ["M9", 379.74, 216.0], ["M9", 379.74, 220.0], ["M9", 379.74, 224.0], ["M9", 379.74, 228.0],
    ["M9", 379.74, 252.0], ["M9", 379.74, 256.0], ["M9", 379.74, 260.0], ["M9", 379.74, 264.0], ["M9", 379.74, 268.0],
    ["M9", 379.74, 292.0], ["M9", 379.74, 296.0], ["M9", 379.74, 300.0], ["M9", 379.74, 304.0], ["M9", 379.74, 308.0],
    ["M9", 379.74, 332.0], ["M9", 379.74, 336.0], ["M9", 379.74, 340.0], ["M9", 379.74, 344.0], ["M9", 379.74, 348.0],
    ["M9", 379.74, 372.0], ["M9", 379.74, 376.0], ["M9", 379.74, 380.0], ["M9", 379.74, 384.0], ["M9", 379.74, 388.0],
    ["M9", 379.74, 412.0], ["M9", 379.74, 416.0], ["M9", 379.74, 420.0], ["M9", 379.74, 424.0], ["M9", 379.74, 428.0],
    ["M9", 379.74, 452.0], ["M9", 379.74, 456.0], ["M9", 379.74, 460.0], ["M9", 379.74, 464.0], ["M9", 379.74, 468.0],
    ["M9", 379.74, 492.0], ["M9", 379.74, 496.0], ["M9", 379.74, 500.0], ["M9", 379.74, 504.0], ["M9", 379.74, 508.0],
    ["M9", 379.74, 532.0], ["M9", 379.74, 536.0], ["M9", 379.74, 540.0], ["M9", 379.74, 544.0], ["M9", 379.74, 548.0],
    ["M9", 379.74, 572.0], ["M9", 379.74, 576.0], ["M9", 379.74, 580.0], ["M9", 379.74, 584.0], ["M9", 379.74, 588.0],
    ["M9", 379.74, 612.0], ["M9", 379.74, 616.0], ["M9", 379.74, 620.0], ["M9", 379.74, 624.0], ["M9", 379.74, 628.0],
    ["M9", 379.74, 652.0], ["M9", 379.74, 656.0], ["M9", 379.74, 660.0], ["M9", 379.74, 664.0], ["M9", 379.74, 668.0],
    ["M9", 379.74, 692.0], ["M9", 379.74, 696.0], ["M9", 379.74, 700.0], ["M9", 379.74, 704.0], ["M9", 379.74, 708.0],
    ["M9", 379.74, 732.0], ["M9", 379.74, 736.0], ["M9", 379.74, 740.0], ["M9", 379.74, 744.0], ["M9", 379.74, 748.0],
    ["M9", 379.74, 772.0], ["M9", 379.74, 776.0], ["M9", 379.74, 780.0], ["M9", 379.74, 784.0], ["M9", 379.74, 788.0],
]
