{
  "top": "grasmere_sts",
  "files": [
    "rtl/sts_pkg.sv",
    "rtl/lib/buffer_ram.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/template_ram.sv",
    "rtl/tile/sts_tile.sv",
    "rtl/tile/tile_correct.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_regfile.sv",
    "rtl/tile/tile_search.sv",
    "rtl/tile/tile_service.sv",
    "rtl/tile/tile_stream.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/core_status.sv",
    "rtl/top/feeder.sv",
    "rtl/top/gain_unit.sv",
    "rtl/top/grasmere_sts.sv",
    "rtl/top/input_stage.sv",
    "rtl/top/pass_control.sv",
    "rtl/top/path_select.sv",
    "rtl/top/polarity_acf.sv",
    "rtl/top/result_stream.sv",
    "rtl/top/segment_control.sv",
    "rtl/top/service_station.sv",
    "rtl/top/template_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0016,
      "target_ns": 1.0016
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0032,
      "target_ns": 2.0032
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grasmere_sts_tb",
    "files": [
      "tb/grasmere_sts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pass_pair",
      "+test=back_to_back",
      "+test=saturation",
      "+test=ties",
      "+test=overflow",
      "+test=core_reset",
      "+test=axi",
      "+test=template",
      "+test=realign_stall",
      "+test=realign_late",
      "+test=template_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grasmere_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "sts_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grasmere_sts/config.mk",
    "sdc": [
      "constraints/grasmere_sts_func.sdc"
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