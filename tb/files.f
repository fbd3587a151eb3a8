tb/l2s_tb_pkg.sv
tb/l2s_channel_model.sv
tb/l2s_slice_tb.sv
