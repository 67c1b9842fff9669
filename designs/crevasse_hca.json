{
  "top": "crevasse_hca",
  "files": [
    "rtl/common/hca_clock_gate.v",
    "rtl/common/hca_clock_mux.v",
    "rtl/common/hca_ram_256x128.v",
    "rtl/common/hca_ram_256x64.v",
    "rtl/common/hca_regfile_128x64.v",
    "rtl/common/hca_reset_sync.v",
    "rtl/common/hca_sync.v",
    "rtl/lane/hca_clu_alias.v",
    "rtl/lane/hca_clu_decode.v",
    "rtl/lane/hca_clu_entries.v",
    "rtl/lane/hca_clu_first.v",
    "rtl/lane/hca_clu_labels.v",
    "rtl/lane/hca_clu_occupancy.v",
    "rtl/lane/hca_clu_occupancy_lookup.v",
    "rtl/lane/hca_clu_output.v",
    "rtl/lane/hca_clu_select.v",
    "rtl/lane/hca_clu_trunc.v",
    "rtl/lane/hca_clusterer.v",
    "rtl/lane/hca_decoder.v",
    "rtl/lane/hca_lane.v",
    "rtl/lane/hca_lane_regs.v",
    "rtl/lane/hca_link_fifo.v",
    "rtl/lane/hca_mask.v",
    "rtl/lane/hca_region_reset.v",
    "rtl/top/crevasse_hca.v",
    "rtl/top/hca_bunch_counter.v",
    "rtl/top/hca_cmd_unit.v",
    "rtl/top/hca_crc32.v",
    "rtl/top/hca_event_path.v",
    "rtl/top/hca_merge_node.v",
    "rtl/top/hca_merge_tree.v",
    "rtl/top/hca_out_fifo.v",
    "rtl/top/hca_packet_buffer.v",
    "rtl/top/hca_packet_builder.v",
    "rtl/top/hca_packet_reader.v",
    "rtl/top/hca_region_ctrl.v",
    "rtl/top/hca_region_enable.v",
    "rtl/top/hca_skid_buffer.v",
    "rtl/top/hca_trunc_flags.v",
    "rtl/top/hca_tx_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "lclk0",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk1",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk2",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk3",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk4",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk5",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk6",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lclk7",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "txclk",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "txclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crevasse_hca_tb",
    "files": [
      "tb/hca_tb_link.sv",
      "tb/crevasse_hca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=backlog",
      "+test=backpressure",
      "+test=config",
      "+test=idle",
      "+test=patterns",
      "+test=reset_cclk",
      "+test=reset_lclk",
      "+test=reset_txclk",
      "+test=tags",
      "+test=trunc_buffer",
      "+test=trunc_table",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hca_model.py",
  "macros": [
    "hca_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/crevasse_hca.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
