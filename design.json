{
  "top": "downham_dsp",
  "files": [
    "rtl/acs_spare_island.v",
    "rtl/acs_unit.v",
    "rtl/address_unit.v",
    "rtl/alu_lane.v",
    "rtl/async_fifo.v",
    "rtl/branch_metric.v",
    "rtl/clock_gate.v",
    "rtl/compare_select.v",
    "rtl/data_memory.v",
    "rtl/dma_engine.v",
    "rtl/downham_dsp.v",
    "rtl/event_unit.v",
    "rtl/fifo_clear.v",
    "rtl/host_framing.v",
    "rtl/host_interface.v",
    "rtl/instruction_memory_port.v",
    "rtl/mac_lane.v",
    "rtl/metric_saturate.v",
    "rtl/operand_stage.v",
    "rtl/packet_engine.v",
    "rtl/prefix_adder.v",
    "rtl/program_control.v",
    "rtl/register_file.v",
    "rtl/reset_synchronizer.v",
    "rtl/sample_fifo.v",
    "rtl/spare_island.v",
    "rtl/special_registers.v",
    "rtl/sram_256x64.v",
    "rtl/sram_2p_256x16.v",
    "rtl/sram_512x32.v",
    "rtl/synchronizer.v",
    "rtl/tie_low.v",
    "rtl/traceback_unit.v",
    "rtl/wide_decode.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "host_clk",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "downham_dsp_tb",
    "files": [
      "tb/downham_dsp_tb.sv",
      "tb/event_monitor.sv",
      "tb/system_sram_model.sv",
      "tb/valid_ready_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=host_reset",
      "+test=dma",
      "+test=conflicts",
      "+test=loops",
      "+test=packets",
      "+test=equalizer",
      "+test=acs_saturation",
      "+test=samples_events",
      "+test=store_loop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_macs_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Etude et specification d'un coeur de processeur de traitement du signal configurable pour systemes embarques specialises (Y. Bajot, doctoral thesis, Universite Paris VI, 2001)"
    ]
  }
}
