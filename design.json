{
  "top": "tenaya_dls",
  "files": [
    "rtl/bist_ctrl.sv",
    "rtl/bist_march.sv",
    "rtl/bist_result.sv",
    "rtl/eng_booth.sv",
    "rtl/eng_booth_digits.sv",
    "rtl/eng_correct.sv",
    "rtl/eng_csa.sv",
    "rtl/eng_delay.sv",
    "rtl/eng_delay_reset.sv",
    "rtl/eng_delay_store.sv",
    "rtl/eng_fir9.sv",
    "rtl/eng_hfilt.sv",
    "rtl/eng_line_store.sv",
    "rtl/eng_pack.sv",
    "rtl/eng_slot_input.sv",
    "rtl/eng_top.sv",
    "rtl/eng_vfilt.sv",
    "rtl/fs_blend.sv",
    "rtl/fs_blur_store.sv",
    "rtl/fs_channel.sv",
    "rtl/fs_interp.sv",
    "rtl/fs_pixel.sv",
    "rtl/fs_queue.sv",
    "rtl/fs_recip.sv",
    "rtl/fs_top.sv",
    "rtl/regs_ahb.sv",
    "rtl/regs_file.sv",
    "rtl/regs_top.sv",
    "rtl/seq_beat.sv",
    "rtl/seq_config.sv",
    "rtl/seq_input.sv",
    "rtl/seq_issue.sv",
    "rtl/seq_output.sv",
    "rtl/stat_max.sv",
    "rtl/stat_queue.sv",
    "rtl/stat_target.sv",
    "rtl/stat_top.sv",
    "rtl/tap_command_clk.sv",
    "rtl/tap_command_tck.sv",
    "rtl/tap_controller.sv",
    "rtl/tap_registers.sv",
    "rtl/tap_top.sv",
    "rtl/tdls_clock_gate.sv",
    "rtl/tdls_reset_sync.sv",
    "rtl/tdls_reset_sync_async.sv",
    "rtl/tdls_sram_256x128.sv",
    "rtl/tdls_sram_256x64.sv",
    "rtl/tdls_sync.sv",
    "rtl/tenaya_dls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tenaya_dls_tb",
    "files": [
      "tb/tb_ahb_master.sv",
      "tb/tb_jtag_host.sv",
      "tb/tenaya_dls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bistfault +memory_fault=u_ls0:137:77:0,u_ss:201:63:1",
      "+test=resets",
      "+test=scanreset",
      "+test=regs",
      "+test=edges",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=frame",
      "+test=converge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdls_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tenaya_dls_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
