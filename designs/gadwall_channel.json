{
  "top": "gadwall_channel",
  "files": [
    "rtl/gadwall_sram_2p256x32.sv",
    "rtl/gadwall_minmax_network.sv",
    "rtl/gadwall_running_extremum.sv",
    "rtl/gadwall_bank_rotator.sv",
    "rtl/gadwall_envelope_merge.sv",
    "rtl/gadwall_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gadwall_tb",
    "files": [
      "rtl/gadwall_sync.sv",
      "rtl/gadwall_reset_sync.sv",
      "rtl/gadwall_clock_gate.sv",
      "rtl/gadwall_register_file.sv",
      "rtl/gadwall_record_sequencer.sv",
      "rtl/gadwall_packer.sv",
      "rtl/gadwall_stream_fifo.sv",
      "rtl/gadwall_readback_pipe.sv",
      "rtl/gadwall.sv",
      "tb/gadwall_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=ratios +mem_phase_ps=1300",
      "+test=trigger +mem_phase_ps=2900",
      "+test=envelope +mem_phase_ps=4100",
      "+test=stream +mem_phase_ps=700 +seed=3",
      "+test=readback +mem_phase_ps=5300 +seed=4",
      "+test=overflow +mem_phase_ps=6100 +seed=5",
      "+test=resets +mem_phase_ps=3700 +seed=6",
      "+test=sweep +mem_phase_ps=7300",
      "+test=registers +mem_phase_ps=500",
      "+test=control +mem_phase_ps=2300",
      "+test=workload +mem_phase_ps=4700 +seed=7",
      "+test=large_ratio +mem_phase_ps=6700"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gadwall_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gadwall_channel/config.mk",
    "sdc": [
      "constraints/gadwall_channel.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
