include = "signoff/l2s_ctrl.limits.toml"
design = "designs/l2s_ctrl.json"
patience = 6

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

[[allow]]
what = "unread_input"
names = ["bank_tr_valid", "bank_vd_valid", "bank_vd_beat"]
reason = "the controller issues every lookup and victim read itself and knows the cycle of each result and beat from its own pipeline, so the banks' valid and beat flags are read only by simulation assertions that check the two agree"

[[allow]]
what = "unread_input"
names = ["west_req_header[51]", "west_req_header[52]", "west_req_header[53]", "west_req_header[54]", "west_req_header[55]", "west_req_header[56]", "west_req_header[57]", "west_req_header[58]", "west_req_header[59]", "west_req_header[60]", "west_req_header[61]", "west_req_header[62]"]
reason = "header bits 62 to 51 are reserved and ignored (Dodoma-L2S Interface, Requests); the port keeps the whole header so that bit 63, the top's full-sector flag, rides with it"

[[allow]]
what = "unread_input"
names = ["east_fill_id[6]"]
reason = "read IDs name in-flight entries, and with 64 entries bit 6 of an issued read ID is always zero; the port keeps the channel's seven-bit ID so that the table can grow to 96 entries"
