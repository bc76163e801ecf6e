// Bowerbird-WBM write-buffer admission and completion engine, top level.
// Every ready and valid output is ANDed with its domain's synchronised reset,
// which is asserted asynchronously, so no handshake completes in reset.
module wbm #(
  parameter int N_ENTRIES = 192
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         wdat_valid,
  output logic         wdat_ready,
  input  logic [255:0] wdat_data,
  input  logic [7:0]   wdat_tag,
  input  logic [5:0]   wdat_chunk,
  input  logic         wdat_last,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [9:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [9:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [95:0]  drn_desc,
  input  logic         drn_done_valid,
  output logic         drn_done_ready,
  input  logic [9:0]   drn_done_slot,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  localparam int WRITES = N_ENTRIES - 16;

  // Resets
  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  // Raw handshake outputs, before the reset gating
  logic cmd_ready_raw;
  logic wdat_ready_raw;
  logic axi_awvalid_raw;
  logic axi_wvalid_raw;
  logic axi_bready_raw;
  logic cpl_valid_raw;
  logic drn_valid_raw;
  logic drn_done_ready_raw;

  // Admission
  logic              alloc_valid;
  logic [7:0]        alloc_tag;
  logic              alloc_fua;
  logic [5:0]        alloc_chunks;
  logic              admit_write_valid;
  logic [7:0]        admit_write_tag;
  logic              admit_write_fua;
  logic [5:0]        admit_write_chunks;
  logic              admit_flush_valid;
  logic [3:0]        admit_flush_entry;
  logic [3:0]        admit_nsid;
  logic [15:0]       admit_cid;
  logic [15:0]       admit_sqid;
  logic              ctx_wr_valid;
  logic [7:0]        ctx_wr_tag;
  logic [63:0]       ctx_wr_data;
  logic              err_cmd_event;
  logic [10:0]       committed;

  // Gate
  logic [WRITES-1:0] write_active;
  logic [15:0]       flush_active;
  logic [8:0]        active_count;
  logic              grant_enable;
  logic              grant_valid;
  logic [7:0]        grant_index;
  logic              grant_flush;
  logic              grant_error;
  logic [3:0]        grant_nsid;
  logic [15:0]       grant_cid;
  logic [15:0]       grant_sqid;
  logic              flush_wait_event;

  // Landing
  logic              land_valid;
  logic              land_ready;
  logic [7:0]        land_tag;
  logic [5:0]        land_chunk;
  logic              land_error;
  logic              land_fua;
  logic [7:0]        flush_load_count;
  logic              flush_load_zero;
  logic [4:0]        flush_load_seq;
  logic              event_valid;
  logic [7:0]        event_tag;
  logic              event_landed;
  logic              event_error;
  logic              event_fua_down;
  logic [3:0]        event_nsid;
  logic [4:0]        event_seq;
  logic [3:0]        clear_queued;

  // Completions
  logic [2:0]        cpl_ctx_pending;
  logic              cpl_sent_event;

  // Registers
  logic              reg_access;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic [10:0]       holdup_limit;
  logic [17:0]       dram_base;

  // Data side
  logic              slot_available;
  logic [9:0]        slot_number;
  logic              slot_pop;
  logic              desc_wr_valid;
  logic              desc_wr_ready;
  logic [9:0]        desc_wr_slot;
  logic [127:0]      desc_wr_data;
  logic              err_data_event;
  logic              err_resp_event;
  logic              error_free_valid;
  logic [9:0]        error_free_slot;
  logic              done_free_valid;
  logic [9:0]        done_free_slot;
  logic [1:0]        slot_release;
  logic [10:0]       free_count;
  logic              fill_done;
  logic              append_valid;
  logic [9:0]        append_slot;
  logic              queue_nonempty;
  logic              queue_rd_valid;
  logic [9:0]        queue_rd_slot;
  logic              queue_rd_ready;
  logic              queue_rd_data_valid;
  logic [95:0]       queue_rd_desc;
  logic [9:0]        queue_rd_next;
  logic              done_rd_valid;
  logic [9:0]        done_rd_slot;
  logic              done_rd_ready;
  logic              done_rd_data_valid;
  logic [9:0]        done_rd_data_slot;
  logic [7:0]        done_rd_tag;
  logic              done_rd_fua;
  logic              fua_done_valid;
  logic [7:0]        fua_done_tag;

  // Reset synchronisers
  wbm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  wbm_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // Handshake outputs
  assign cmd_ready      = cmd_ready_raw && core_rst_n_sync;
  assign wdat_ready     = wdat_ready_raw && core_rst_n_sync;
  assign axi_awvalid    = axi_awvalid_raw && core_rst_n_sync;
  assign axi_wvalid     = axi_wvalid_raw && core_rst_n_sync;
  assign axi_bready     = axi_bready_raw && core_rst_n_sync;
  assign cpl_valid      = cpl_valid_raw && core_rst_n_sync;
  assign drn_valid      = drn_valid_raw && core_rst_n_sync;
  assign drn_done_ready = drn_done_ready_raw && core_rst_n_sync;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  wbm_admit #(
    .N_ENTRIES (N_ENTRIES)
  ) u_admit (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready_raw),
    .cmd_data           (cmd_data),
    .fill_done          (fill_done),
    .slot_release       (slot_release),
    .holdup_limit       (holdup_limit),
    .write_active       (write_active),
    .flush_active       (flush_active),
    .cpl_ctx_pending    (cpl_ctx_pending),
    .clear_queued       (clear_queued),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_fua          (alloc_fua),
    .alloc_chunks       (alloc_chunks),
    .admit_write_valid  (admit_write_valid),
    .admit_write_tag    (admit_write_tag),
    .admit_write_fua    (admit_write_fua),
    .admit_write_chunks (admit_write_chunks),
    .admit_flush_valid  (admit_flush_valid),
    .admit_flush_entry  (admit_flush_entry),
    .admit_nsid         (admit_nsid),
    .admit_cid          (admit_cid),
    .admit_sqid         (admit_sqid),
    .ctx_wr_valid       (ctx_wr_valid),
    .ctx_wr_tag         (ctx_wr_tag),
    .ctx_wr_data        (ctx_wr_data),
    .err_cmd_event      (err_cmd_event),
    .committed          (committed)
  );

  wbm_gate #(
    .N_ENTRIES (N_ENTRIES)
  ) u_gate (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_fua         (alloc_fua),
    .alloc_chunks      (alloc_chunks),
    .admit_write_valid (admit_write_valid),
    .flush_load_valid  (admit_flush_valid),
    .flush_load_entry  (admit_flush_entry),
    .flush_load_nsid   (admit_nsid),
    .flush_load_cid    (admit_cid),
    .flush_load_sqid   (admit_sqid),
    .flush_load_count  (flush_load_count),
    .flush_load_zero   (flush_load_zero),
    .flush_load_seq    (flush_load_seq),
    .event_valid       (event_valid),
    .event_tag         (event_tag),
    .event_landed      (event_landed),
    .event_error       (event_error),
    .event_fua_down    (event_fua_down),
    .event_nsid        (event_nsid),
    .event_seq         (event_seq),
    .fua_done_valid    (fua_done_valid),
    .fua_done_tag      (fua_done_tag),
    .grant_enable      (grant_enable),
    .grant_valid       (grant_valid),
    .grant_index       (grant_index),
    .grant_flush       (grant_flush),
    .grant_error       (grant_error),
    .grant_nsid        (grant_nsid),
    .grant_cid         (grant_cid),
    .grant_sqid        (grant_sqid),
    .flush_wait_event  (flush_wait_event),
    .write_active      (write_active),
    .flush_active      (flush_active),
    .active_count      (active_count)
  );

  wbm_land #(
    .N_ENTRIES (N_ENTRIES)
  ) u_land (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .land_valid         (land_valid),
    .land_ready         (land_ready),
    .land_tag           (land_tag),
    .land_chunk         (land_chunk),
    .land_error         (land_error),
    .land_fua           (land_fua),
    .admit_write_valid  (admit_write_valid),
    .admit_write_tag    (admit_write_tag),
    .admit_write_nsid   (admit_nsid),
    .admit_write_chunks (admit_write_chunks),
    .admit_flush_valid  (admit_flush_valid),
    .admit_flush_nsid   (admit_nsid),
    .clear_queued       (clear_queued),
    .flush_load_count   (flush_load_count),
    .flush_load_zero    (flush_load_zero),
    .flush_load_seq     (flush_load_seq),
    .event_valid        (event_valid),
    .event_tag          (event_tag),
    .event_landed       (event_landed),
    .event_error        (event_error),
    .event_fua_down     (event_fua_down),
    .event_nsid         (event_nsid),
    .event_seq          (event_seq)
  );

  wbm_cpl u_cpl (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .admit_write_valid (admit_write_valid),
    .admit_write_tag   (admit_write_tag),
    .admit_write_fua   (admit_write_fua),
    .admit_nsid        (admit_nsid),
    .admit_cid         (admit_cid),
    .admit_sqid        (admit_sqid),
    .ctx_pending       (cpl_ctx_pending),
    .grant_valid       (grant_valid),
    .grant_index       (grant_index),
    .grant_flush       (grant_flush),
    .grant_error       (grant_error),
    .grant_nsid        (grant_nsid),
    .grant_cid         (grant_cid),
    .grant_sqid        (grant_sqid),
    .grant_enable      (grant_enable),
    .cpl_valid         (cpl_valid_raw),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .cpl_sent_event    (cpl_sent_event)
  );

  wbm_csr u_csr (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .holdup_limit     (holdup_limit),
    .dram_base        (dram_base),
    .committed        (committed),
    .free_count       (free_count),
    .active_count     (active_count),
    .err_cmd_event    (err_cmd_event),
    .err_data_event   (err_data_event),
    .err_resp_event   (err_resp_event),
    .flush_wait_event (flush_wait_event),
    .cpl_sent_event   (cpl_sent_event)
  );

  wbm_csr_cdc u_csr_cdc (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n_sync),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .test_mode  (test_mode),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  wbm_ingress #(
    .N_ENTRIES (N_ENTRIES)
  ) u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .wdat_valid     (wdat_valid),
    .wdat_ready     (wdat_ready_raw),
    .wdat_data      (wdat_data),
    .wdat_tag       (wdat_tag),
    .wdat_chunk     (wdat_chunk),
    .wdat_last      (wdat_last),
    .ctx_wr_valid   (ctx_wr_valid),
    .ctx_wr_tag     (ctx_wr_tag),
    .ctx_wr_data    (ctx_wr_data),
    .write_active   (write_active),
    .dram_base      (dram_base),
    .slot_available (slot_available),
    .slot_number    (slot_number),
    .slot_pop       (slot_pop),
    .axi_awvalid    (axi_awvalid_raw),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid_raw),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .desc_wr_valid  (desc_wr_valid),
    .desc_wr_ready  (desc_wr_ready),
    .desc_wr_slot   (desc_wr_slot),
    .desc_wr_data   (desc_wr_data),
    .err_data_event (err_data_event)
  );

  wbm_slot_alloc u_slot_alloc (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .slot_available   (slot_available),
    .slot_number      (slot_number),
    .slot_pop         (slot_pop),
    .done_free_valid  (done_free_valid),
    .done_free_slot   (done_free_slot),
    .error_free_valid (error_free_valid),
    .error_free_slot  (error_free_slot),
    .slot_release     (slot_release),
    .free_count       (free_count),
    .fill_done        (fill_done)
  );

  wbm_desc u_desc (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready_raw),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .desc_wr_valid       (desc_wr_valid),
    .desc_wr_ready       (desc_wr_ready),
    .desc_wr_slot        (desc_wr_slot),
    .desc_wr_data        (desc_wr_data),
    .land_valid          (land_valid),
    .land_ready          (land_ready),
    .land_tag            (land_tag),
    .land_chunk          (land_chunk),
    .land_error          (land_error),
    .land_fua            (land_fua),
    .err_resp_event      (err_resp_event),
    .error_free_valid    (error_free_valid),
    .error_free_slot     (error_free_slot),
    .append_valid        (append_valid),
    .append_slot         (append_slot),
    .queue_nonempty      (queue_nonempty),
    .queue_rd_valid      (queue_rd_valid),
    .queue_rd_slot       (queue_rd_slot),
    .queue_rd_ready      (queue_rd_ready),
    .queue_rd_data_valid (queue_rd_data_valid),
    .queue_rd_desc       (queue_rd_desc),
    .queue_rd_next       (queue_rd_next),
    .done_rd_valid       (done_rd_valid),
    .done_rd_slot        (done_rd_slot),
    .done_rd_ready       (done_rd_ready),
    .done_rd_data_valid  (done_rd_data_valid),
    .done_rd_data_slot   (done_rd_data_slot),
    .done_rd_tag         (done_rd_tag),
    .done_rd_fua         (done_rd_fua)
  );

  wbm_drain u_drain (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .drn_valid           (drn_valid_raw),
    .drn_ready           (drn_ready),
    .drn_desc            (drn_desc),
    .drn_done_valid      (drn_done_valid),
    .drn_done_ready      (drn_done_ready_raw),
    .drn_done_slot       (drn_done_slot),
    .append_valid        (append_valid),
    .append_slot         (append_slot),
    .queue_nonempty      (queue_nonempty),
    .queue_rd_valid      (queue_rd_valid),
    .queue_rd_slot       (queue_rd_slot),
    .queue_rd_ready      (queue_rd_ready),
    .queue_rd_data_valid (queue_rd_data_valid),
    .queue_rd_desc       (queue_rd_desc),
    .queue_rd_next       (queue_rd_next),
    .done_rd_valid       (done_rd_valid),
    .done_rd_slot        (done_rd_slot),
    .done_rd_ready       (done_rd_ready),
    .done_rd_data_valid  (done_rd_data_valid),
    .done_rd_data_slot   (done_rd_data_slot),
    .done_rd_tag         (done_rd_tag),
    .done_rd_fua         (done_rd_fua),
    .fua_done_valid      (fua_done_valid),
    .fua_done_tag        (fua_done_tag),
    .done_free_valid     (done_free_valid),
    .done_free_slot      (done_free_slot)
  );

endmodule
