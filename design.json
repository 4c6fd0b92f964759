{
  "top": "usb_ep_engine",
  "files": [
    "rtl/usb_ep_pkg.sv",
    "rtl/bank_array.sv",
    "rtl/bank_array_bank.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/event_queue.sv",
    "rtl/itp_rx.sv",
    "rtl/link_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/occ.sv",
    "rtl/pk_egress.sv",
    "rtl/pk_ingress.sv",
    "rtl/reset_handshake.sv",
    "rtl/retry_queue.sv",
    "rtl/ring_ctrl.sv",
    "rtl/rst_sync.sv",
    "rtl/rx_engine.sv",
    "rtl/sched.sv",
    "rtl/sched_group.sv",
    "rtl/sched_slot.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_64x64_2clk.sv",
    "rtl/sync_bits.sv",
    "rtl/tx_engine.sv",
    "rtl/usb_ep_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_link",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usb_ep_engine_tb",
    "files": [
      "tb/usb_ep_ref.sv",
      "tb/usb_ep_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,clear_stream,clear_full_ring +seed=1",
      "+test=reset_core,reset_cfg,retry_ahead +seed=1",
      "+test=reset_link,itp_link_reset +seed=1",
      "+test=crc,framing_endpoint,framing_cut +seed=1",
      "+test=retry,nrdy_erdy,nrdy_acknowledge +seed=1",
      "+test=rings,intervals +seed=1",
      "+test=stalls,clear_drain,clear_other_pages,clear_transmit_whole,clear_whole_more,clear_new_ring +seed=2",
      "+test=regs +seed=1",
      "+test=random,clear_receive,transmit_depth,clear_egress_whole +seed=3",
      "+test=flush_select +seed=1",
      "+test=reset_once +seed=1",
      "+test=reset_first_access,slot_credit,slot_stat,slot_sequence,request_sequence +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/usb_ep_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_tx_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
