{
  "top": "bega_bse",
  "files": [
    "rtl/bse_pkg.sv",
    "rtl/bse_clock_gate.sv",
    "rtl/bse_sram_codebook.sv",
    "rtl/bse_sram_power_pair.sv",
    "rtl/bse_rf_occasion.sv",
    "rtl/bse_ingest.sv",
    "rtl/bse_codebook.sv",
    "rtl/bse_array_column.sv",
    "rtl/bse_reference_table.sv",
    "rtl/bse_correlator.sv",
    "rtl/bse_accumulate.sv",
    "rtl/bse_filter.sv",
    "rtl/bse_ranker.sv",
    "rtl/bse_report.sv",
    "rtl/bega_bse.sv"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bega_bse_tb",
    "files": [
      "tb/bega_bse_tb.sv",
      "tb/macros/fakeram7_64x256.v",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeregfile_128x64.v"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=occasions",
      "+test=fullscale",
      "+test=framing",
      "+test=reset_beats",
      "+test=reset_random",
      "+test=back_to_back",
      "+test=codebook",
      "+test=hazards",
      "+test=sweeps",
      "+test=ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"],
  "defines": ["BSE_POWER_256X128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/bega_bse.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_vector", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
