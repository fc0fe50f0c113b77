{
  "top": "iqc_channel",
  "files": [
    "build/eco/src/rtl/lib/iqc_config_pkg.sv",
    "build/eco/src/rtl/lib/iqc_clock_gate.sv",
    "build/eco/src/rtl/lib/iqc_clock_mux.sv",
    "build/eco/src/rtl/lib/iqc_reset_mux.sv",
    "build/eco/src/rtl/lib/iqc_reset_sync.sv",
    "build/eco/src/rtl/lib/iqc_sram_256x32.sv",
    "build/eco/src/rtl/lib/iqc_sync2.sv",
    "build/eco/src/rtl/channel/iqc_channel.sv",
    "build/eco/src/rtl/channel/iqc_coef_control.sv",
    "build/eco/src/rtl/channel/iqc_coef_sets.sv",
    "build/eco/src/rtl/channel/iqc_dc_removal.sv",
    "build/eco/src/rtl/channel/iqc_farrow.sv",
    "build/eco/src/rtl/channel/iqc_horner_step.sv",
    "build/eco/src/rtl/channel/iqc_product_pair.sv",
    "build/eco/src/rtl/channel/iqc_wl_fir.sv",
    "build/eco/src/rtl/channel/iqc_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/iqc_model.py",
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
      "build/eco/src/rtl/top/cal_sequencer.sv",
      "build/eco/src/rtl/top/capture.sv",
      "build/eco/src/rtl/top/coef_arbiter.sv",
      "build/eco/src/rtl/top/correlator.sv",
      "build/eco/src/rtl/top/egress.sv",
      "build/eco/src/rtl/top/gate_ctrl.sv",
      "build/eco/src/rtl/top/lms.sv",
      "build/eco/src/rtl/top/mwanza_iqc.sv",
      "build/eco/src/rtl/top/regfile.sv",
      "build/eco/src/rtl/top/ring_dsp_port.sv",
      "build/eco/src/rtl/top/ring_if.sv",
      "build/eco/src/rtl/top/ring_node.sv",
      "build/eco/src/rtl/top/tone_nco.sv",
      "build/eco/src/tb/iqc_tb_pkg.sv",
      "build/eco/src/tb/mwanza_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors +cases=chan_identity,chan_mix,chan_skew_neg,chan_skew_pos +cases_dir=build/eco/src/tests/cases",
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
