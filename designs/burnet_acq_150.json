{
  "top": "burnet_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sample_store.sv",
    "rtl/fe_capture.sv",
    "rtl/capture_writer.sv",
    "rtl/spi_target.sv",
    "rtl/id_version.sv",
    "rtl/reg_file.sv",
    "rtl/replay.sv",
    "rtl/carrier_nco.sv",
    "rtl/delay_line.sv",
    "rtl/gold_code.sv",
    "rtl/adder_tree.sv",
    "rtl/tap_bank.sv",
    "rtl/coherent_acc.sv",
    "rtl/noncoherent_acc.sv",
    "rtl/peak_sort.sv",
    "rtl/pass_sequencer.sv",
    "rtl/acq_core.sv",
    "rtl/burnet_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.6666, "target_ns": 6.6666},
    {"port": "fe_clk", "period_ns": 488.28125, "target_ns": 488.28125},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "burnet_acq_tb",
    "files": ["tb/burnet_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=spi_resets",
      "+test=bist",
      "+test=capture_edges",
      "+test=acq_basic",
      "+test=two_searches",
      "+test=dumps2",
      "+test=edges",
      "+test=bound",
      "+test=max_window",
      "+test=saturation",
      "+test=workload",
      "+test=gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
