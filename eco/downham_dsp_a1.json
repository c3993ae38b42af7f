{
  "top": "downham_dsp",
  "files": [
    "build/eco/rtl/acs_spare_island.v",
    "build/eco/rtl/acs_unit.v",
    "build/eco/rtl/address_unit.v",
    "build/eco/rtl/alu_lane.v",
    "build/eco/rtl/async_fifo.v",
    "build/eco/rtl/branch_metric.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/compare_select.v",
    "build/eco/rtl/data_memory.v",
    "build/eco/rtl/dma_engine.v",
    "build/eco/rtl/downham_dsp.v",
    "build/eco/rtl/event_unit.v",
    "build/eco/rtl/fifo_clear.v",
    "build/eco/rtl/host_framing.v",
    "build/eco/rtl/host_interface.v",
    "build/eco/rtl/instruction_memory_port.v",
    "build/eco/rtl/mac_lane.v",
    "build/eco/rtl/metric_saturate.v",
    "build/eco/rtl/operand_stage.v",
    "build/eco/rtl/packet_engine.v",
    "build/eco/rtl/prefix_adder.v",
    "build/eco/rtl/program_control.v",
    "build/eco/rtl/register_file.v",
    "build/eco/rtl/reset_synchronizer.v",
    "build/eco/rtl/sample_fifo.v",
    "build/eco/rtl/spare_island.v",
    "build/eco/rtl/special_registers.v",
    "build/eco/rtl/sram_256x64.v",
    "build/eco/rtl/sram_2p_256x16.v",
    "build/eco/rtl/sram_512x32.v",
    "build/eco/rtl/synchronizer.v",
    "build/eco/rtl/traceback_unit.v",
    "build/eco/rtl/wide_decode.v"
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
      "build/eco/tb/downham_dsp_tb.sv",
      "build/eco/tb/event_monitor.sv",
      "build/eco/tb/system_sram_model.sv",
      "build/eco/tb/valid_ready_checker.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases",
      "+test=latency +cases=build/eco/tests/cases",
      "+test=core_reset +cases=build/eco/tests/cases",
      "+test=host_reset +cases=build/eco/tests/cases",
      "+test=dma +cases=build/eco/tests/cases",
      "+test=conflicts +cases=build/eco/tests/cases",
      "+test=loops +cases=build/eco/tests/cases",
      "+test=packets +cases=build/eco/tests/cases",
      "+test=equalizer +cases=build/eco/tests/cases",
      "+test=acs_saturation +cases=build/eco/tests/cases",
      "+test=samples_events +cases=build/eco/tests/cases",
      "+test=store_loop +cases=build/eco/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/dsp_model.py",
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
