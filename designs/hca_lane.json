{
  "top": "hca_lane",
  "files": [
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
    "rtl/lane/hca_region_reset.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "cclk_aon",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "lclk",
      "period_ns": 3.125,
      "target_ns": 3.125
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crevasse_hca_tb",
    "files": [
      "rtl/common/hca_clock_gate.v",
      "rtl/common/hca_clock_mux.v",
      "rtl/common/hca_ram_256x128.v",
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
      "rtl/top/hca_tx_output.v",
      "tb/hca_tb_link.sv",
      "tb/crevasse_hca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/hca_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
