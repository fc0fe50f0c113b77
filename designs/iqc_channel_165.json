{
  "top": "iqc_channel",
  "files": [
    "rtl/lib/iqc_config_pkg.sv",
    "rtl/lib/iqc_clock_gate.sv",
    "rtl/lib/iqc_clock_mux.sv",
    "rtl/lib/iqc_prefix_add.sv",
    "rtl/lib/iqc_reset_mux.sv",
    "rtl/lib/iqc_reset_sync.sv",
    "rtl/lib/iqc_sram_256x32.sv",
    "rtl/lib/iqc_sync2.sv",
    "rtl/channel/iqc_channel.sv",
    "rtl/channel/iqc_coef_control.sv",
    "rtl/channel/iqc_coef_sets.sv",
    "rtl/channel/iqc_dc_removal.sv",
    "rtl/channel/iqc_farrow.sv",
    "rtl/channel/iqc_horner_step.sv",
    "rtl/channel/iqc_product_pair.sv",
    "rtl/channel/iqc_wl_fir.sv",
    "rtl/channel/iqc_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.06,
      "target_ns": 6.06
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "mwanza_iqc_tb",
    "files": [
      "rtl/lib/iqc_booth_multiply.sv",
      "rtl/capture_256/iqc_capture_ram.sv",
      "rtl/top/cal_sequencer.sv",
      "rtl/top/capture.sv",
      "rtl/top/coef_arbiter.sv",
      "rtl/top/correlator.sv",
      "rtl/top/egress.sv",
      "rtl/top/gate_ctrl.sv",
      "rtl/top/lms.sv",
      "rtl/top/mwanza_iqc.sv",
      "rtl/top/regfile.sv",
      "rtl/top/ring_dsp_port.sv",
      "rtl/top/ring_if.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/tone_nco.sv",
      "tb/iqc_tb_pkg.sv",
      "tb/mwanza_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors +cases=chan_identity,chan_mix,chan_skew_neg,chan_skew_pos",
      "+test=band +seed=3",
      "+test=enable +seed=4",
      "+test=fullscale +seed=5",
      "+test=symmetric",
      "+test=ring +seed=6",
      "+test=calib +seed=7",
      "+test=wbswap +seed=8",
      "+test=resets +seed=9",
      "+test=resetmin +order=0 +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resetmin +order=1 +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "instance": "dut.u_channel0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/iqc_channel/config.tcl",
    "sdc": [
      "constraints/iqc_channel/func.sdc"
    ]
  }
}
