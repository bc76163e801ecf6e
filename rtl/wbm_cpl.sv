// Completion path. The grant register reads the completion context macro (a
// flush takes its fields from the gate), the entry is built from the read data
// a cycle later, and it goes to the output queue directly while the completion
// FIFO is empty and through the FIFO otherwise. Grants are enabled from a count
// of entries granted and not yet sent, so the FIFO never overflows.
module wbm_cpl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Context write from admission
  input  logic         admit_write_valid,
  input  logic [7:0]   admit_write_tag,
  input  logic         admit_write_fua,
  input  logic [3:0]   admit_nsid,
  input  logic [15:0]  admit_cid,
  input  logic [15:0]  admit_sqid,
  output logic [2:0]   ctx_pending,

  // Granted entry, in the cycle after the grant
  input  logic         grant_valid,
  input  logic [7:0]   grant_index,
  input  logic         grant_flush,
  input  logic         grant_error,
  input  logic [3:0]   grant_nsid,
  input  logic [15:0]  grant_cid,
  input  logic [15:0]  grant_sqid,
  output logic         grant_enable,

  // Completion port
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         cpl_sent_event
);

  localparam int CTX_DEPTH     = 4;
  localparam int GRANT_CREDITS = 62;

  // Entry fields between the stages: index 7:0, nsid 11:8, flush 12, fua 13,
  // sqid 29:14, cid 45:30, error 46
  typedef logic [46:0] entry_t;

  // Context write queue
  logic [CTX_DEPTH-1:0]       ctx_queue_valid;
  logic [CTX_DEPTH-1:0][7:0]  ctx_queue_tag;
  logic [CTX_DEPTH-1:0][36:0] ctx_queue_word;
  logic [1:0]                 ctx_read_pointer;
  logic [1:0]                 ctx_write_pointer;
  logic                       ctx_read;
  logic                       ctx_push;
  logic                       ctx_pop;
  logic [36:0]                admit_word;
  logic                       forward_hit;
  logic [36:0]                forward_word;

  // Context macro
  logic        ctx_ce;
  logic        ctx_we;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_rdata;

  // Build stage
  logic        build_valid;
  logic [7:0]  build_index;
  logic        build_flush;
  logic        build_error;
  logic        build_forward;
  logic [36:0] build_forward_word;
  logic [3:0]  build_flush_nsid;
  logic [15:0] build_flush_cid;
  logic [15:0] build_flush_sqid;
  logic        build_clk;
  logic [36:0] build_word;
  entry_t      build_entry;

  // Completion FIFO
  logic [5:0]   fifo_read_pointer;
  logic [5:0]   fifo_write_pointer;
  logic [6:0]   fifo_count;
  logic         fifo_write;
  logic         fifo_read;
  logic         fifo_data_valid;
  logic [127:0] fifo_wdata;
  logic [127:0] fifo_rdata;
  entry_t       fifo_entry;
  logic         bypass;

  // Output queue
  entry_t [2:0] out_entry;
  logic [1:0]   out_count;
  logic [1:0]   out_count_next;
  logic         out_push;
  entry_t       out_push_entry;
  logic         out_pop;

  // Grant credits
  logic [6:0] pending;
  logic [6:0] pending_next;

  // Context write queue. The macro has one port and a grant read wins, so an
  // admission write meeting a read waits here, in order.
  assign admit_word = {admit_write_fua, admit_nsid, admit_sqid, admit_cid};
  assign ctx_read   = grant_valid && !grant_flush;
  assign ctx_pop    = !ctx_read && ctx_queue_valid[ctx_read_pointer];
  assign ctx_push   = admit_write_valid && (ctx_read || ctx_queue_valid[ctx_read_pointer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_queue_valid   <= '0;
      ctx_read_pointer  <= '0;
      ctx_write_pointer <= '0;
      ctx_pending       <= '0;
    end else begin
      if (ctx_pop) begin
        ctx_queue_valid[ctx_read_pointer] <= 1'b0;
      end
      if (ctx_push) begin
        ctx_queue_valid[ctx_write_pointer] <= 1'b1;
      end
      ctx_read_pointer  <= ctx_read_pointer + 2'(ctx_pop);
      ctx_write_pointer <= ctx_write_pointer + 2'(ctx_push);
      ctx_pending       <= ctx_pending + 3'(ctx_push) - 3'(ctx_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_push) begin
      ctx_queue_tag[ctx_write_pointer]  <= admit_write_tag;
      ctx_queue_word[ctx_write_pointer] <= admit_word;
    end
  end

  // Queue and FIFO bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ctx_push && ctx_queue_valid[ctx_write_pointer]));
      assert (!(fifo_write && fifo_count == 7'd64));
      assert (!(out_push && out_count == 2'd3 && !out_pop));
    end
  end

  // A write still queued for the granted tag is newer than the macro word. The
  // search runs from the oldest entry, so the newest write of the tag wins.
  always_comb begin
    forward_hit  = 1'b0;
    forward_word = ctx_queue_word[ctx_read_pointer];
    for (int k = 0; k < CTX_DEPTH; k++) begin
      logic [1:0] position;

      position = ctx_read_pointer + 2'(k);
      if (ctx_queue_valid[position] && ctx_queue_tag[position] == grant_index) begin
        forward_hit  = 1'b1;
        forward_word = ctx_queue_word[position];
      end
    end
  end

  always_comb begin
    ctx_ce    = 1'b0;
    ctx_we    = 1'b0;
    ctx_addr  = admit_write_tag;
    ctx_wdata = {27'd0, admit_word};
    if (ctx_read) begin
      ctx_ce   = 1'b1;
      ctx_addr = grant_index;
    end else if (ctx_queue_valid[ctx_read_pointer]) begin
      ctx_ce    = 1'b1;
      ctx_we    = 1'b1;
      ctx_addr  = ctx_queue_tag[ctx_read_pointer];
      ctx_wdata = {27'd0, ctx_queue_word[ctx_read_pointer]};
    end else if (admit_write_valid) begin
      ctx_ce = 1'b1;
      ctx_we = 1'b1;
    end
  end

  wbm_sram_sp #(
    .BITS (64)
  ) u_cpl_ctx_ram (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  // Build stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= grant_valid;
    end
  end

  wbm_clock_gate u_build_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .scan_en   (scan_en),
    .gated_clk (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_index        <= grant_index;
    build_flush        <= grant_flush;
    build_error        <= grant_error;
    build_forward      <= forward_hit;
    build_forward_word <= forward_word;
    build_flush_nsid   <= grant_nsid;
    build_flush_cid    <= grant_cid;
    build_flush_sqid   <= grant_sqid;
  end

  assign build_word = build_forward ? build_forward_word : ctx_rdata[36:0];

  always_comb begin
    build_entry[7:0]   = build_index;
    build_entry[12]    = build_flush;
    build_entry[46]    = build_error;
    if (build_flush) begin
      build_entry[11:8]  = build_flush_nsid;
      build_entry[13]    = 1'b0;
      build_entry[29:14] = build_flush_sqid;
      build_entry[45:30] = build_flush_cid;
    end else begin
      build_entry[11:8]  = build_word[35:32];
      build_entry[13]    = build_word[36];
      build_entry[29:14] = build_word[31:16];
      build_entry[45:30] = build_word[15:0];
    end
  end

  // FIFO, in the layout of the completion entry
  function automatic logic [127:0] expand(entry_t entry);
    logic [127:0] data;

    data         = '0;
    data[7:0]    = entry[7:0];
    data[11:8]   = entry[11:8];
    data[12]     = entry[12];
    data[13]     = entry[13];
    data[95:80]  = entry[29:14];
    data[111:96] = entry[45:30];
    data[120]    = entry[46];
    data[122]    = entry[46];
    expand = data;
  endfunction

  assign bypass     = build_valid && fifo_count == 7'd0 && !fifo_data_valid && out_count != 2'd3;
  assign fifo_write = build_valid && !bypass;
  assign fifo_read  = fifo_count != 7'd0 && 3'(out_count) + 3'(fifo_data_valid) <= 3'd2;
  assign fifo_wdata = expand(build_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_pointer  <= '0;
      fifo_write_pointer <= '0;
      fifo_count         <= '0;
      fifo_data_valid    <= 1'b0;
    end else begin
      fifo_read_pointer  <= fifo_read_pointer + 6'(fifo_read);
      fifo_write_pointer <= fifo_write_pointer + 6'(fifo_write);
      fifo_count         <= fifo_count + 7'(fifo_write) - 7'(fifo_read);
      fifo_data_valid    <= fifo_read;
    end
  end

  wbm_sram_tp #(
    .WORDS (64)
  ) u_cpl_fifo_ram0 (
    .clk          (clk),
    .read_enable  (fifo_read),
    .read_addr    (fifo_read_pointer),
    .read_data    (fifo_rdata[63:0]),
    .write_enable (fifo_write),
    .write_addr   (fifo_write_pointer),
    .write_data   (fifo_wdata[63:0]),
    .write_mask   ({64{1'b1}})
  );

  wbm_sram_tp #(
    .WORDS (64)
  ) u_cpl_fifo_ram1 (
    .clk          (clk),
    .read_enable  (fifo_read),
    .read_addr    (fifo_read_pointer),
    .read_data    (fifo_rdata[127:64]),
    .write_enable (fifo_write),
    .write_addr   (fifo_write_pointer),
    .write_data   (fifo_wdata[127:64]),
    .write_mask   ({64{1'b1}})
  );

  always_comb begin
    fifo_entry[7:0]   = fifo_rdata[7:0];
    fifo_entry[11:8]  = fifo_rdata[11:8];
    fifo_entry[12]    = fifo_rdata[12];
    fifo_entry[13]    = fifo_rdata[13];
    fifo_entry[29:14] = fifo_rdata[95:80];
    fifo_entry[45:30] = fifo_rdata[111:96];
    fifo_entry[46]    = fifo_rdata[120];
  end

  // Output queue. Entry 0 drives the pins, and cpl_ready only moves the
  // entries and the count.
  assign out_push       = bypass || fifo_data_valid;
  assign out_push_entry = fifo_data_valid ? fifo_entry : build_entry;
  assign out_pop        = cpl_valid && cpl_ready;
  assign out_count_next = out_count + 2'(out_push) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count      <= '0;
      cpl_valid      <= 1'b0;
      cpl_sent_event <= 1'b0;
    end else begin
      out_count      <= out_count_next;
      cpl_valid      <= out_count_next != 2'd0;
      cpl_sent_event <= out_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      out_entry[0] <= (out_count >= 2'd2) ? out_entry[1] : out_push_entry;
      out_entry[1] <= (out_count == 2'd3) ? out_entry[2] : out_push_entry;
      out_entry[2] <= out_push_entry;
    end else begin
      if (out_count == 2'd0) begin
        out_entry[0] <= out_push_entry;
      end
      if (out_count == 2'd1) begin
        out_entry[1] <= out_push_entry;
      end
      if (out_count == 2'd2) begin
        out_entry[2] <= out_push_entry;
      end
    end
  end

  assign cpl_data = expand(out_entry[0]);

  // Grant credits: a grant may come in this cycle and the next before the
  // count sees either, and a send is counted a cycle late.
  assign pending_next = pending + 7'(grant_valid) - 7'(cpl_sent_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      grant_enable <= 1'b0;
    end else begin
      pending      <= pending_next;
      grant_enable <= pending_next <= 7'(GRANT_CREDITS);
    end
  end

endmodule
