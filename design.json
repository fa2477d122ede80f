{
  "top": "bilimbi_gtc",
  "files": [
    "rtl/cfg_regs.sv",
    "rtl/cfg_regs_bank.sv",
    "rtl/cfg_regs_counter.sv",
    "rtl/cfg_shadow.sv",
    "rtl/ds_cdc.sv",
    "rtl/ds_cdc_counter.sv",
    "rtl/ds_cdc_runs.sv",
    "rtl/ds_framer.sv",
    "rtl/ds_gem.sv",
    "rtl/ds_gem_hec.sv",
    "rtl/ds_pcbd.sv",
    "rtl/ds_reassembly.sv",
    "rtl/ds_reassembly_pages.sv",
    "rtl/ds_reassembly_reader.sv",
    "rtl/east_rx.sv",
    "rtl/east_tx.sv",
    "rtl/gtc_async_fifo.sv",
    "rtl/gtc_clk_gate.sv",
    "rtl/gtc_clk_mux.sv",
    "rtl/gtc_clk_rst.sv",
    "rtl/gtc_rst_sync.sv",
    "rtl/gtc_sync.sv",
    "rtl/ram_2p_256x16.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/ram_sp_512x64.sv",
    "rtl/up_crc8.sv",
    "rtl/up_hec.sv",
    "rtl/up_stage_wr.sv",
    "rtl/us_align_shifter.sv",
    "rtl/us_burst.sv",
    "rtl/us_byte_step.sv",
    "rtl/us_codeword_plan.sv",
    "rtl/us_flush.sv",
    "rtl/us_frame_counter.sv",
    "rtl/us_grant.sv",
    "rtl/us_grant_bytes.sv",
    "rtl/us_grant_gem.sv",
    "rtl/us_payload.sv",
    "rtl/us_queue.sv",
    "rtl/us_rs_encoder.sv",
    "rtl/us_scrambler.sv",
    "rtl/us_stage_reader.sv",
    "rtl/us_start_compare.sv",
    "rtl/bilimbi_gtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_pclk",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bilimbi_gtc_tb",
    "files": [
      "tb/tb_phy_rx.sv",
      "tb/tb_phy_tx.sv",
      "tb/tb_eup_driver.sv",
      "tb/tb_edn_monitor.sv",
      "tb/bilimbi_gtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 198,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=errors",
      "+test=idle_gem",
      "+test=fec",
      "+test=eqd",
      "+test=frames1522",
      "+test=fragment",
      "+test=pidmap",
      "+test=resets_rx",
      "+test=resets_core",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ethernet over Passive Optical Networks (thesis), section 2.2"
    ]
  }
}
