// USB endpoint engine top
module usb_ep_engine
  import usb_ep_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_cfg,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_cfg_n,

  input  logic        pk_in_tvalid,
  output logic        pk_in_tready,
  input  logic [63:0] pk_in_tdata,
  input  logic [7:0]  pk_in_tkeep,
  input  logic        pk_in_tlast,
  input  logic [4:0]  pk_in_tdest,

  output logic        pk_out_tvalid,
  input  logic        pk_out_tready,
  output logic [63:0] pk_out_tdata,
  output logic [7:0]  pk_out_tkeep,
  output logic        pk_out_tlast,
  output logic [4:0]  pk_out_tdest,

  output logic        lnk_tx_valid,
  input  logic        lnk_tx_ready,
  output logic [31:0] lnk_tx_data,
  output logic        lnk_tx_sop,
  output logic        lnk_tx_eop,
  output logic        lnk_tx_bad,

  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,
  input  logic [31:0] lnk_rx_data,
  input  logic        lnk_rx_sop,
  input  logic        lnk_rx_eop,
  input  logic        lnk_rx_bad,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic core_clk;
  logic link_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic cfg_rst_n;
  logic occ_chain;

  occ u_occ_core (
    .clk_fast  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctrl_si   (scan_in[0]),
    .ctrl_so   (occ_chain),
    .clk_out   (core_clk)
  );

  occ u_occ_link (
    .clk_fast  (clk_link),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctrl_si   (occ_chain),
    .ctrl_so   (scan_out[0]),
    .clk_out   (link_clk)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (cfg_clk)
  );

  rst_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_rst_sync_link (
    .clk       (link_clk),
    .rst_n_in  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_n)
  );

  rst_sync u_rst_sync_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n)
  );

  // chains 1 to 15 are stitched after placement
  assign scan_out[15:1] = '0;

  // configuration bus
  logic        cfgw_valid;
  logic [11:0] cfgw_addr;
  logic [31:0] cfgw_data;
  logic        cfgr_valid;
  logic [11:0] cfgr_addr;
  logic [31:0] sched_cfgr_data;
  logic [31:0] ring_cfgr_data;
  logic [6:0]  dev_addr;

  // A write of EP_CFG_LO with enable 0, to every unit that holds ring state of the endpoint
  // from one packet to the next. It is raised with the write on the configuration bus, a core
  // cycle before ring_ctrl empties the ring.
  logic            ep_clear;
  logic [EP_W-1:0] ep_clear_ep;

  assign ep_clear    = cfgw_valid & (cfgw_addr[11:8] == REG_EP_CFG[11:8]) & !cfgw_addr[2]
                     & !cfgw_data[CTX_ENABLE];
  assign ep_clear_ep = cfgw_addr[7:3];

  // register port
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        irq;

  // bus interval
  logic        bi_valid;
  logic [13:0] bi_number;
  logic [15:0] bi_length;
  logic [12:0] bi_delta;

  // endpoint state from ring control
  logic [ENDPOINTS*5-1:0] ep_ready_pkts;
  logic [ENDPOINTS-1:0]   ep_room;
  logic [ENDPOINTS-1:0]   ep_enable;
  logic [ENDPOINTS-1:0]   ep_interrupt;
  logic [ENDPOINTS-1:0]   ep_events;

  // ingress ring lookups
  logic [4:0]  ing_ep;
  logic [15:0] ing_select;
  logic [12:0] ing_wr_ptr;
  logic [12:0] ing_free;
  logic [11:0] ing_base;
  logic [12:0] ing_size;
  logic        ing_enable;
  logic [10:0] ing_maxp;
  logic        ing_commit;
  logic [4:0]  ing_commit_ep;
  logic [12:0] ing_commit_ptr;

  // receive ring lookups
  logic [15:0] rxr_select;
  logic [12:0] rxr_wr_ptr;
  logic [12:0] rxr_rel;
  logic [11:0] rxr_base;
  logic [12:0] rxr_size;
  logic        rx_commit;
  logic [4:0]  rx_commit_ep;
  logic [12:0] rx_commit_ptr;

  // transmit ring lookups
  logic [15:0] txr_select;
  logic [12:0] txr_rd_ptr;
  logic [11:0] txr_base;
  logic [12:0] txr_size;
  logic        tx_pkt_done;
  logic [4:0]  tx_pkt_ep;
  logic [4:0]  tx_pkt_slot;
  logic [12:0] tx_pkt_next;
  logic        tx_pkt_release;
  logic        tx_open;
  logic [4:0]  tx_open_ep;
  logic        tx_end;

  // egress ring lookups
  logic [4:0]  egr_ep;
  logic [12:0] egr_rd_ptr;
  logic [11:0] egr_base;
  logic [12:0] egr_size;
  logic        eg_pkt_done;
  logic [4:0]  eg_pkt_ep;
  logic [4:0]  eg_pkt_slot;
  logic [12:0] eg_pkt_next;
  logic        eg_open;
  logic [4:0]  eg_open_ep;
  logic        eg_end;

  // retry queue to ring control and scheduler
  logic        rq_release;
  logic [4:0]  rq_release_ep;
  logic [12:0] rq_release_ptr;
  logic        rq_rewind;
  logic [4:0]  rq_rewind_ep;
  logic [12:0] rq_rewind_ptr;
  logic [4:0]  rq_rewind_count;
  logic        rq_retry;
  logic [4:0]  rq_retry_ep;
  logic [4:0]  rq_retry_seq;
  logic [3:0]  rq_retry_count;
  logic [63:0] rec_free;

  // host requests and acknowledgements
  logic        hreq_valid;
  logic [4:0]  hreq_ep;
  logic [4:0]  hreq_seq;
  logic [4:0]  hreq_nump;
  logic        hreq_retry;
  logic        ack_valid;
  logic [4:0]  ack_ep;
  logic [4:0]  ack_seq;
  logic        ack_retry;
  logic        ack_ready;
  logic        ack_known;
  logic [3:0]  ack_held_after;

  // burst commands
  logic        txc_valid;
  logic [4:0]  txc_slot;
  logic [4:0]  txc_ep;
  logic [4:0]  txc_count;
  logic [4:0]  txc_seq;
  logic        txc_interrupt;
  logic        txc_retry;
  logic        txc_last;
  logic        txc_zlp;
  logic        txc_credit;
  logic        egc_valid;
  logic [4:0]  egc_slot;
  logic [4:0]  egc_ep;
  logic [4:0]  egc_count;
  logic        egc_credit;

  // sent-header records
  logic        tx_rec_wr;
  logic [4:0]  tx_rec_ep;
  logic [4:0]  tx_rec_slot;
  logic [4:0]  tx_rec_seq;
  logic [12:0] tx_rec_ptr;
  logic [12:0] tx_rec_next;
  logic [10:0] tx_rec_len;
  logic [31:0] tx_active_mask;
  logic [31:0] ep_mark;

  // transaction packet requests
  logic        tpq_valid;
  logic [3:0]  tpq_subtype;
  logic [4:0]  tpq_ep;
  logic [4:0]  tpq_seq;
  logic [4:0]  tpq_nump;
  logic        tpq_retry;
  logic        tpq_ready;

  // bank array requests
  logic        txb_req;
  logic [11:0] txb_addr;
  logic [7:0]  txb_tag;
  logic        txb_gnt;
  logic        txb_rvalid;
  logic [63:0] txb_rdata;
  logic [7:0]  txb_rtag;
  logic        egb_req;
  logic [11:0] egb_addr;
  logic [7:0]  egb_tag;
  logic        egb_gnt;
  logic        egb_rvalid;
  logic [63:0] egb_rdata;
  logic [7:0]  egb_rtag;
  logic        inb_req;
  logic [11:0] inb_addr;
  logic [63:0] inb_data;
  logic        inb_gnt;
  logic        rxb_req;
  logic [11:0] rxb_addr;
  logic [63:0] rxb_data;
  logic        rxb_gnt;
  logic        dsb_req;
  logic [11:0] dsb_addr;
  logic [63:0] dsb_data;
  logic        dsb_gnt;

  // contexts
  logic        ctxs_rd_req;
  logic [4:0]  ctxs_rd_ep;
  logic        ctxs_rd_gnt;
  logic [45:0] ctxs_rdata;
  logic        ctxst_req;
  logic        ctxst_write;
  logic [4:0]  ctxst_ep;
  logic [31:0] ctxst_wdata;
  logic        ctxst_done;
  logic [31:0] ctxst_rdata;

  // events
  logic        rx_ev_valid;
  logic [31:0] rx_ev_data;
  logic        tx_ev_valid;
  logic [31:0] tx_ev_data;
  logic        rq_ev_valid;
  logic [31:0] rq_ev_data;
  logic        in_ev_valid;
  logic [31:0] in_ev_data;
  logic        sched_ev_valid;
  logic [31:0] sched_ev_data;
  logic        ev_pop;
  logic        ev_pop_done;
  logic [63:0] ev_pop_data;
  logic [7:0]  ev_count;
  logic        ev_overflow;
  logic        ev_overflow_clear;

  // two-clock FIFOs
  logic                    txf_wr;
  logic [LINK_ENTRY_W-1:0] txf_entry;
  logic [6:0]              txf_free;
  logic                    txf_flush;
  logic [7:0]              txf_taken;
  logic                    rxf_valid;
  logic [LINK_ENTRY_W-1:0] rxf_entry;
  logic                    rxf_rd;
  logic                    rxf_flush;
  logic                    rxw_valid;
  logic [LINK_ENTRY_W-1:0] rxw_entry;
  logic                    core_flush;

  // register port
  cfg_port u_cfg_port (
    .clk_cfg    (cfg_clk),
    .rst_cfg_n  (cfg_rst_n),
    .scan_mode,
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .cfg_req,
    .cfg_ack,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata,
    .cfg_irq,
    .acc_valid,
    .acc_write,
    .acc_addr,
    .acc_wdata,
    .acc_done,
    .acc_rdata,
    .irq
  );

  cfg_regs u_cfg_regs (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .acc_valid,
    .acc_write,
    .acc_addr,
    .acc_wdata,
    .acc_done,
    .acc_rdata,
    .irq,
    .cfgw_valid,
    .cfgw_addr,
    .cfgw_data,
    .cfgr_valid,
    .cfgr_addr,
    .sched_cfgr_data,
    .ring_cfgr_data,
    .dev_addr,
    .ctxs_rd_req,
    .ctxs_rd_ep,
    .ctxs_rd_gnt,
    .ctxs_rdata,
    .ctxst_req,
    .ctxst_write,
    .ctxst_ep,
    .ctxst_wdata,
    .ctxst_done,
    .ctxst_rdata,
    .ev_pop,
    .ev_pop_done,
    .ev_pop_data,
    .ev_count,
    .ev_overflow,
    .ev_overflow_clear,
    .bi_valid,
    .bi_number,
    .bi_length,
    .bi_delta
  );

  // scheduling
  sched #(
    .SLOTS (SLOTS)
  ) u_sched (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .bi_valid,
    .bi_number,
    .ep_ready_pkts,
    .ep_enable,
    .ep_interrupt,
    .tx_pkt_done,
    .tx_pkt_slot,
    .eg_pkt_done,
    .eg_pkt_slot,
    .hreq_valid,
    .hreq_ep,
    .hreq_seq,
    .hreq_nump,
    .hreq_retry,
    .sched_ev_valid,
    .sched_ev_data,
    .rec_free,
    .tx_rec_wr,
    .tx_rec_slot,
    .rq_retry,
    .rq_retry_ep,
    .rq_retry_seq,
    .rq_retry_count,
    .txc_valid,
    .txc_slot,
    .txc_ep,
    .txc_count,
    .txc_seq,
    .txc_interrupt,
    .txc_retry,
    .txc_last,
    .txc_zlp,
    .txc_credit,
    .egc_valid,
    .egc_slot,
    .egc_ep,
    .egc_count,
    .egc_credit,
    .cfgw_valid,
    .cfgw_addr,
    .cfgw_data,
    .cfgr_valid,
    .cfgr_addr,
    .sched_cfgr_data
  );

  ring_ctrl u_ring_ctrl (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .cfgw_valid,
    .cfgw_addr,
    .cfgw_data,
    .cfgr_valid,
    .cfgr_addr,
    .ring_cfgr_data,
    .ing_ep,
    .ing_select,
    .ing_wr_ptr,
    .ing_free,
    .ing_base,
    .ing_size,
    .ing_enable,
    .ing_maxp,
    .ing_commit,
    .ing_commit_ep,
    .ing_commit_ptr,
    .rxr_select,
    .rxr_wr_ptr,
    .rxr_rel,
    .rxr_base,
    .rxr_size,
    .rx_commit,
    .rx_commit_ep,
    .rx_commit_ptr,
    .txr_select,
    .txr_rd_ptr,
    .txr_base,
    .txr_size,
    .tx_pkt_done,
    .tx_pkt_ep,
    .tx_pkt_slot,
    .tx_pkt_next,
    .tx_pkt_release,
    .tx_open,
    .tx_open_ep,
    .tx_end,
    .egr_ep,
    .egr_rd_ptr,
    .egr_base,
    .egr_size,
    .eg_pkt_done,
    .eg_pkt_ep,
    .eg_pkt_slot,
    .eg_pkt_next,
    .eg_open,
    .eg_open_ep,
    .eg_end,
    .rq_release,
    .rq_release_ep,
    .rq_release_ptr,
    .rq_rewind,
    .rq_rewind_ep,
    .rq_rewind_ptr,
    .rq_rewind_count,
    .ep_ready_pkts,
    .ep_room,
    .ep_enable,
    .ep_interrupt,
    .ep_events
  );

  retry_queue u_retry_queue (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .tx_rec_wr,
    .tx_rec_ep,
    .tx_rec_slot,
    .tx_rec_seq,
    .tx_rec_ptr,
    .tx_rec_next,
    .tx_rec_len,
    .ack_valid,
    .ack_ep,
    .ack_seq,
    .ack_retry,
    .ack_ready,
    .ack_known,
    .ack_held_after,
    .tx_active_mask,
    .ep_events,
    .tx_pkt_done,
    .tx_pkt_ep,
    .tx_pkt_release,
    .cfgw_valid,
    .cfgw_addr,
    .cfgw_data,
    .rec_free,
    .rq_release,
    .rq_release_ep,
    .rq_release_ptr,
    .rq_rewind,
    .rq_rewind_ep,
    .rq_rewind_ptr,
    .rq_rewind_count,
    .rq_retry,
    .rq_retry_ep,
    .rq_retry_seq,
    .rq_retry_count,
    .rq_ev_valid,
    .rq_ev_data
  );

  // protocol engines
  tx_engine u_tx_engine (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .ep_clear,
    .ep_clear_ep,
    .txc_valid,
    .txc_slot,
    .txc_ep,
    .txc_count,
    .txc_seq,
    .txc_interrupt,
    .txc_retry,
    .txc_last,
    .txc_zlp,
    .txc_credit,
    .txr_select,
    .txr_rd_ptr,
    .txr_base,
    .txr_size,
    .tx_pkt_done,
    .tx_pkt_ep,
    .tx_pkt_slot,
    .tx_pkt_next,
    .tx_pkt_release,
    .tx_open,
    .tx_open_ep,
    .tx_end,
    .txb_req,
    .txb_addr,
    .txb_tag,
    .txb_gnt,
    .txb_rvalid,
    .txb_rdata,
    .txb_rtag,
    .txf_wr,
    .txf_entry,
    .txf_free,
    .txf_flush,
    .txf_taken,
    .tx_rec_wr,
    .tx_rec_ep,
    .tx_rec_slot,
    .tx_rec_seq,
    .tx_rec_ptr,
    .tx_rec_next,
    .tx_rec_len,
    .tpq_valid,
    .tpq_subtype,
    .tpq_ep,
    .tpq_seq,
    .tpq_nump,
    .tpq_retry,
    .tpq_ready,
    .ep_ready_pkts,
    .ep_room,
    .ep_interrupt,
    .ep_events,
    .dev_addr,
    .tx_active_mask,
    .ep_mark,
    .tx_ev_valid,
    .tx_ev_data
  );

  rx_engine u_rx_engine (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .ep_clear,
    .ep_clear_ep,
    .rxf_valid,
    .rxf_entry,
    .rxf_rd,
    .rxf_flush,
    .ctxs_rd_req,
    .ctxs_rd_ep,
    .ctxs_rd_gnt,
    .ctxs_rdata,
    .ctxst_req,
    .ctxst_write,
    .ctxst_ep,
    .ctxst_wdata,
    .ctxst_done,
    .ctxst_rdata,
    .rxr_select,
    .rxr_wr_ptr,
    .rxr_rel,
    .rxr_base,
    .rxr_size,
    .rx_commit,
    .rx_commit_ep,
    .rx_commit_ptr,
    .rxb_req,
    .rxb_addr,
    .rxb_data,
    .rxb_gnt,
    .hreq_valid,
    .hreq_ep,
    .hreq_seq,
    .hreq_nump,
    .hreq_retry,
    .ack_valid,
    .ack_ep,
    .ack_seq,
    .ack_retry,
    .ack_ready,
    .ack_known,
    .ack_held_after,
    .tpq_valid,
    .tpq_subtype,
    .tpq_ep,
    .tpq_seq,
    .tpq_nump,
    .tpq_retry,
    .tpq_ready,
    .ep_ready_pkts,
    .ep_mark,
    .dev_addr,
    .rx_ev_valid,
    .rx_ev_data
  );

  // rings
  bank_array u_bank_array (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .txb_req,
    .txb_addr,
    .txb_tag,
    .txb_gnt,
    .txb_rvalid,
    .txb_rdata,
    .txb_rtag,
    .egb_req,
    .egb_addr,
    .egb_tag,
    .egb_gnt,
    .egb_rvalid,
    .egb_rdata,
    .egb_rtag,
    .inb_req,
    .inb_addr,
    .inb_data,
    .inb_gnt,
    .rxb_req,
    .rxb_addr,
    .rxb_data,
    .rxb_gnt,
    .dsb_req,
    .dsb_addr,
    .dsb_data,
    .dsb_gnt
  );

  // packer ports
  pk_ingress u_pk_ingress (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .ep_clear,
    .ep_clear_ep,
    .pk_in_tvalid,
    .pk_in_tready,
    .pk_in_tdata,
    .pk_in_tkeep,
    .pk_in_tlast,
    .pk_in_tdest,
    .ing_ep,
    .ing_select,
    .ing_wr_ptr,
    .ing_free,
    .ing_base,
    .ing_size,
    .ing_enable,
    .ing_maxp,
    .ing_commit,
    .ing_commit_ep,
    .ing_commit_ptr,
    .inb_req,
    .inb_addr,
    .inb_data,
    .inb_gnt,
    .dsb_req,
    .dsb_addr,
    .dsb_data,
    .dsb_gnt,
    .in_ev_valid,
    .in_ev_data
  );

  pk_egress u_pk_egress (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .ep_clear,
    .ep_clear_ep,
    .egc_valid,
    .egc_slot,
    .egc_ep,
    .egc_count,
    .egc_credit,
    .egr_ep,
    .egr_rd_ptr,
    .egr_base,
    .egr_size,
    .eg_pkt_done,
    .eg_pkt_ep,
    .eg_pkt_slot,
    .eg_pkt_next,
    .eg_open,
    .eg_open_ep,
    .eg_end,
    .egb_req,
    .egb_addr,
    .egb_tag,
    .egb_gnt,
    .egb_rvalid,
    .egb_rdata,
    .egb_rtag,
    .pk_out_tvalid,
    .pk_out_tready,
    .pk_out_tdata,
    .pk_out_tkeep,
    .pk_out_tlast,
    .pk_out_tdest
  );

  event_queue u_event_queue (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .scan_mode,
    .rx_ev_valid,
    .rx_ev_data,
    .tx_ev_valid,
    .tx_ev_data,
    .rq_ev_valid,
    .rq_ev_data,
    .in_ev_valid,
    .in_ev_data,
    .sched_ev_valid,
    .sched_ev_data,
    .ev_pop,
    .ev_pop_done,
    .ev_pop_data,
    .ev_count,
    .ev_overflow,
    .ev_overflow_clear,
    .bi_number
  );

  // link side
  link_tx u_link_tx (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_mode,
    .txf_wr,
    .txf_entry,
    .txf_free,
    .txf_flush,
    .txf_taken,
    .clk_link   (link_clk),
    .rst_link_n (link_rst_n),
    .lnk_tx_valid,
    .lnk_tx_ready,
    .lnk_tx_data,
    .lnk_tx_sop,
    .lnk_tx_eop,
    .lnk_tx_bad
  );

  link_rx u_link_rx (
    .clk_link   (link_clk),
    .rst_link_n (link_rst_n),
    .scan_mode,
    .lnk_rx_valid,
    .lnk_rx_ready,
    .lnk_rx_data,
    .lnk_rx_sop,
    .lnk_rx_eop,
    .lnk_rx_bad,
    .rxw_valid,
    .rxw_entry,
    .core_flush,
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .rxf_valid,
    .rxf_entry,
    .rxf_rd,
    .rxf_flush
  );

  itp_rx u_itp_rx (
    .clk_link   (link_clk),
    .rst_link_n (link_rst_n),
    .scan_mode,
    .rxw_valid,
    .rxw_entry,
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .link_down  (rxf_flush),
    .core_flush,
    .bi_valid,
    .bi_number,
    .bi_length,
    .bi_delta
  );

endmodule
