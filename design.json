{
  "top": "l2s_slice",
  "files": [
    "rtl/bank_age.sv",
    "rtl/bank_data.sv",
    "rtl/bank_sector_group.sv",
    "rtl/bank_tag.sv",
    "rtl/clock_gate.sv",
    "rtl/ctrl_buf_array.sv",
    "rtl/ctrl_buf_rows.sv",
    "rtl/ctrl_inflight.sv",
    "rtl/ctrl_lookup.sv",
    "rtl/ctrl_mover.sv",
    "rtl/ctrl_mover_fill.sv",
    "rtl/ctrl_mover_victim.sv",
    "rtl/ctrl_regs.sv",
    "rtl/ctrl_replacement.sv",
    "rtl/ctrl_request_queue.sv",
    "rtl/ctrl_walker.sv",
    "rtl/l2s_bank.sv",
    "rtl/l2s_ctrl.sv",
    "rtl/l2s_slice.sv",
    "rtl/rf_2p_64x64.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/slice_axil.sv",
    "rtl/slice_clock_reset.sv",
    "rtl/slice_memory.sv",
    "rtl/slice_request.sv",
    "rtl/slice_response.sv",
    "rtl/slice_return_pair.sv",
    "rtl/slice_status.sv",
    "rtl/slice_write_copy.sv",
    "rtl/sram_data_256x128.sv",
    "rtl/sram_tag_64x256.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "model/l2s_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "l2s_bank",
    "l2s_ctrl"
  ],
  "bench": {
    "top": "l2s_slice_tb",
    "files": [
      "tb/l2s_tb_pkg.sv",
      "tb/l2s_channel_model.sv",
      "tb/l2s_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=reset +phase=1",
      "+test=stress",
      "+test=errors",
      "+test=repart",
      "+test=isolation",
      "+test=review",
      "+test=tagwrite",
      "+test=review3",
      "+test=faults"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/l2s_slice.sdc"
    ]
  }
}