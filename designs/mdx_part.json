{
  "top": "mdx_part",
  "files": [
    "rtl/mdx_pkg.sv",
    "rtl/mdx_check_enable.sv",
    "rtl/mdx_cmul_tree.sv",
    "rtl/mdx_cmul.sv",
    "rtl/mdx_cmul_recode.sv",
    "rtl/mdx_twiddle_rom.sv",
    "rtl/mdx_canceller_slot.sv",
    "rtl/mdx_canceller.sv",
    "rtl/mdx_clock_gate.sv",
    "rtl/mdx_fft_delay_line.sv",
    "rtl/mdx_regfile_32x46.sv",
    "rtl/mdx_regfile_64x64.sv",
    "rtl/mdx_fft_delay_ram.sv",
    "rtl/mdx_fft_position.sv",
    "rtl/mdx_fft_butterfly.sv",
    "rtl/mdx_fft_booth_product.sv",
    "rtl/mdx_fft_booth_recode.sv",
    "rtl/mdx_fft_merge.sv",
    "rtl/mdx_fft_twiddle.sv",
    "rtl/mdx_fft_twiddle8.sv",
    "rtl/mdx_fft.sv",
    "rtl/mdx_output_stage.sv",
    "rtl/mdx_part_ctrl.sv",
    "rtl/mdx_peak_picker.sv",
    "rtl/mdx_rotator.sv",
    "rtl/mdx_target_store.sv",
    "rtl/mdx_sram_256x64.sv",
    "rtl/mdx_tile_buffer.sv",
    "rtl/mdx_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdx_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/mdx_station.sv",
      "rtl/mdx_broadcast.sv",
      "rtl/mdx_code_table.sv",
      "rtl/mdx_input_scatter.sv",
      "rtl/mdx_output_gather.sv",
      "rtl/mdx_phasor_rom.sv",
      "rtl/mdx_phasor_gen.sv",
      "rtl/mdx_reg_file.sv",
      "rtl/mdx_reset_sync.sv",
      "rtl/mdx_sync.sv",
      "rtl/mdx_reg_port.sv",
      "rtl/mdx_sequencer.sv",
      "rtl/mdx_top.sv",
      "tb/mdx_tb_regs.sv",
      "tb/mdx_tb_reader.sv",
      "tb/mdx_tb_angle.sv",
      "tb/mdx_tb_checker.sv",
      "tb/mdx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=credits_alignment +reg_period_ns=4",
      "+test=reader_pause +reg_period_ns=4",
      "+test=resets",
      "+test=reg_reset_sweep",
      "+test=target +reg_period_ns=4",
      "+test=thresholds +reg_period_ns=4",
      "+test=saturation +reg_period_ns=4",
      "+test=credit_reload +reg_period_ns=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdx_part/config.mk",
    "sdc": [
      "constraints/mdx_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Girder-MDX specification",
      "Girder-MDX interface"
    ]
  }
}
