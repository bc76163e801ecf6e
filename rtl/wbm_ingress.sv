// Write-data ingress. Beats pass through a five-stage pipeline that moves as
// a whole. At a chunk's first beat we check the tag and read the command
// context, and two stages later decide whether to keep the chunk, take a free
// slot and queue the burst address. The CRC runs over every kept beat, and
// the chunk's descriptor goes to wbm_desc as its last beat enters the W
// buffer, so it is written before that beat reaches the pins. A dropped
// chunk's beats are counted and discarded.
module wbm_ingress #(
  parameter int N_ENTRIES = 192
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   wdat_valid,
  output logic                   wdat_ready,
  input  logic [255:0]           wdat_data,
  input  logic [7:0]             wdat_tag,
  input  logic [5:0]             wdat_chunk,
  input  logic                   wdat_last,

  input  logic                   ctx_wr_valid,
  input  logic [7:0]             ctx_wr_tag,
  input  logic [63:0]            ctx_wr_data,
  input  logic [N_ENTRIES-17:0]  write_active,
  input  logic [17:0]            dram_base,

  input  logic                   slot_available,
  input  logic [9:0]             slot_number,
  output logic                   slot_pop,

  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [9:0]             axi_awid,
  output logic [39:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [255:0]           axi_wdata,
  output logic                   axi_wlast,

  output logic                   desc_wr_valid,
  input  logic                   desc_wr_ready,
  output logic [9:0]             desc_wr_slot,
  output logic [127:0]           desc_wr_data,

  output logic                   err_data_event
);

  localparam int WRITE_TAGS = N_ENTRIES - 16;

  logic flow;

  // Input buffer (stage 0)
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_tag;
  logic [5:0]   beat_chunk;
  logic         beat_last;
  logic         beat_take;

  wbm_skid_buffer #(
    .WIDTH (271)
  ) u_wdat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wdat_valid),
    .in_ready  (wdat_ready),
    .in_data   ({wdat_last, wdat_chunk, wdat_tag, wdat_data}),
    .out_valid (beat_valid),
    .out_ready (flow),
    .out_data  ({beat_last, beat_chunk, beat_tag, beat_data})
  );

  assign beat_take = beat_valid && flow;

  // Beat count within the chunk
  logic [6:0] beat_count;
  logic       beat_first;
  logic       beat_end;
  logic       beat_active;
  logic [255:0] active_padded;

  assign beat_first  = beat_count == 7'd0;
  assign beat_end    = beat_count == 7'd127;
  assign active_padded = {{(256 - WRITE_TAGS){1'b0}}, write_active};
  assign beat_active   = active_padded[beat_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 7'd0;
    end else if (beat_take) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // Command context port. Reads come first, and admission's writes wait in a
  // two-entry queue that the read forwards from.
  logic        read_wanted;
  logic        read_grant;
  logic        context_stall;
  logic [1:0]  queue_valid;
  logic [7:0]  queue_tag [2];
  logic [63:0] queue_data [2];
  logic        port_write;
  logic        write_from_queue;
  logic [7:0]  port_write_tag;
  logic [63:0] port_write_data;
  logic        forward_hit;
  logic [63:0] forward_data;
  logic        forward_hit_q;
  logic [63:0] forward_data_q;
  logic        read_returning;
  logic [63:0] context_read_data;
  logic [63:0] command_context;

  assign read_wanted      = beat_valid && beat_first;
  assign context_stall    = read_wanted && queue_valid[1] && ctx_wr_valid;
  assign read_grant       = read_wanted && flow;
  assign port_write       = !read_grant && (queue_valid[0] || ctx_wr_valid);
  assign write_from_queue = port_write && queue_valid[0];
  assign port_write_tag   = queue_valid[0] ? queue_tag[0] : ctx_wr_tag;
  assign port_write_data  = queue_valid[0] ? queue_data[0] : ctx_wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      if (write_from_queue) begin
        queue_valid <= {1'b0, queue_valid[1]};
        if (ctx_wr_valid) begin
          queue_valid[queue_valid[1]] <= 1'b1;
        end
      end else if (ctx_wr_valid && !port_write) begin
        queue_valid[queue_valid[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_from_queue) begin
      queue_tag[0]  <= queue_tag[1];
      queue_data[0] <= queue_data[1];
      if (ctx_wr_valid) begin
        queue_tag[queue_valid[1]]  <= ctx_wr_tag;
        queue_data[queue_valid[1]] <= ctx_wr_data;
      end
    end else if (ctx_wr_valid && !port_write) begin
      queue_tag[queue_valid[0]]  <= ctx_wr_tag;
      queue_data[queue_valid[0]] <= ctx_wr_data;
    end
  end

  // Forwarding: the newest write of the tag wins
  always_comb begin
    forward_hit  = 1'b0;
    forward_data = ctx_wr_data;
    if (ctx_wr_valid && ctx_wr_tag == beat_tag) begin
      forward_hit  = 1'b1;
      forward_data = ctx_wr_data;
    end else if (queue_valid[1] && queue_tag[1] == beat_tag) begin
      forward_hit  = 1'b1;
      forward_data = queue_data[1];
    end else if (queue_valid[0] && queue_tag[0] == beat_tag) begin
      forward_hit  = 1'b1;
      forward_data = queue_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_grant;
    end
  end

  logic forward_clk;
  logic context_clk;

  wbm_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (read_grant),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_hit_q  <= forward_hit;
    forward_data_q <= forward_data;
  end

  wbm_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (read_returning),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    command_context <= forward_hit_q ? forward_data_q : context_read_data;
  end

  wbm_sram_sp #(
    .BITS (64)
  ) u_cmd_ctx_ram (
    .clk   (clk),
    .ce    (read_grant || port_write),
    .we    (port_write),
    .addr  (read_grant ? beat_tag : port_write_tag),
    .wdata (port_write_data),
    .rdata (context_read_data)
  );

  // Stage 1
  logic         stage1_valid;
  logic         stage1_first;
  logic         stage1_end;
  logic         stage1_last_error;
  logic         stage1_active;
  logic [7:0]   stage1_tag;
  logic [5:0]   stage1_chunk;
  logic [255:0] stage1_data;
  logic         stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (flow) begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      stage1_first      <= beat_first;
      stage1_end        <= beat_end;
      stage1_last_error <= beat_last && !beat_end;
      stage1_active     <= beat_active;
      stage1_tag        <= beat_tag;
      stage1_chunk      <= beat_chunk;
    end
  end

  wbm_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (beat_take),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= beat_data;
  end

  // Stage 2: tag and chunk check, slot and burst address
  logic         stage2_valid;
  logic         stage2_first;
  logic         stage2_end;
  logic         stage2_last_error;
  logic         stage2_active;
  logic [7:0]   stage2_tag;
  logic [5:0]   stage2_chunk;
  logic [255:0] stage2_data;
  logic         stage2_clk;
  logic         stage2_accept;
  logic [31:0]  stage2_crc_data;
  logic         address_stall;
  logic         address_push;
  logic         address_ready;
  logic [1:0]   address_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (flow) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      stage2_first      <= stage1_first;
      stage2_end        <= stage1_end;
      stage2_last_error <= stage1_last_error;
      stage2_active     <= stage1_active;
      stage2_tag        <= stage1_tag;
      stage2_chunk      <= stage1_chunk;
    end
  end

  wbm_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (flow && stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign stage2_accept = stage2_active && stage2_chunk <= command_context[58:53];

  // Every first beat waits for a free slot and AW buffer room, kept or not,
  // so that the stall does not depend on the context compare.
  assign address_stall = stage2_valid && stage2_first
                         && (!slot_available || slot_pop || !address_ready);
  assign address_push  = flow && stage2_valid && stage2_first && stage2_accept;

  // The pop is sent a cycle after the slot is taken, which is safe because
  // the next chunk opens at least 128 beats later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pop <= 1'b0;
    end else begin
      slot_pop <= address_push;
    end
  end

  // The buffer holds the base and slot only, and the address and ID are built
  // from them. Storing the slot twice gave duplicate flops.
  logic [17:0] address_base;
  logic [9:0]  address_slot;

  wbm_out_buffer #(
    .WIDTH (28)
  ) u_aw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (address_push),
    .in_ready  (address_ready),
    .in_data   ({dram_base, slot_number}),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  ({address_base, address_slot}),
    .count     (address_count)
  );

  assign axi_awaddr = {address_base, address_slot, 12'h000};
  assign axi_awid   = address_slot;

  assign axi_awlen   = 8'd127;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;

  wbm_crc32c u_crc_data (
    .crc_in  (32'd0),
    .data_in (stage2_data),
    .crc_out (stage2_crc_data)
  );

  // Chunk state, loaded as the first beat leaves stage 2
  logic        chunk_keep;
  logic [7:0]  chunk_tag;
  logic [5:0]  chunk_index;
  logic [3:0]  chunk_nsid;
  logic        chunk_fua;
  logic [47:0] chunk_lba;
  logic [9:0]  chunk_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_keep <= 1'b0;
    end else if (flow && stage2_valid && stage2_first) begin
      chunk_keep <= stage2_accept;
    end
  end

  logic chunk_clk;

  wbm_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (flow && stage2_valid && stage2_first),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_tag   <= stage2_tag;
    chunk_index <= stage2_chunk;
    chunk_nsid  <= command_context[51:48];
    chunk_fua   <= command_context[52];
    chunk_lba   <= command_context[47:0] + {42'd0, stage2_chunk};
    chunk_slot  <= slot_number;
  end

  // Stage 3: CRC
  logic         stage3_valid;
  logic         stage3_first;
  logic         stage3_end;
  logic         stage3_last_error;
  logic         stage3_keep;
  logic [255:0] stage3_data;
  logic [31:0]  stage3_crc_data;
  logic         stage3_clk;
  logic         stage3_closes;
  logic         descriptor_stall;
  logic [31:0]  crc;
  logic [31:0]  crc_carried;
  logic [31:0]  crc_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (flow) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      stage3_first      <= stage2_first;
      stage3_end        <= stage2_end;
      stage3_last_error <= stage2_last_error;
      stage3_keep       <= stage2_first ? stage2_accept : chunk_keep;
    end
  end

  wbm_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (flow && stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data     <= stage2_data;
    stage3_crc_data <= stage2_crc_data;
  end

  assign crc_carried = stage3_first ? 32'hFFFF_FFFF : crc;

  wbm_crc32c u_crc_state (
    .crc_in  (crc_carried),
    .data_in (256'd0),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (flow && stage3_valid && stage3_keep) begin
      crc <= crc_next ^ stage3_crc_data;
    end
  end

  // Descriptor of the chunk, posted from its last beat and held until taken
  assign stage3_closes    = flow && stage3_valid && stage3_keep && stage3_end;
  assign descriptor_stall = stage3_valid && stage3_end && desc_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr_valid <= 1'b0;
    end else if (stage3_closes) begin
      desc_wr_valid <= 1'b1;
    end else if (desc_wr_ready) begin
      desc_wr_valid <= 1'b0;
    end
  end

  logic descriptor_clk;

  wbm_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (stage3_closes),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  // Only the live fields are flops. Bits 127:110 and 15 are zero.
  logic [109:16] descriptor_high;
  logic [14:0]   descriptor_low;

  always_ff @(posedge descriptor_clk) begin
    descriptor_high <= {chunk_index, chunk_tag, ~(crc_next ^ stage3_crc_data), chunk_lba};
    descriptor_low  <= {chunk_fua, chunk_nsid, chunk_slot};
  end

  assign desc_wr_data = {18'd0, descriptor_high, 1'b0, descriptor_low};
  assign desc_wr_slot = descriptor_low[9:0];

  // Data errors: a dropped chunk and a misplaced last can fall on one beat,
  // so the second event waits a cycle. At most one waits, because the 128th
  // beat of a chunk never carries an event.
  logic [1:0] error_events;
  logic       error_waiting;
  logic [1:0] error_total;

  always_comb begin
    error_events = 2'd0;
    if (flow && stage3_valid) begin
      error_events = {1'b0, stage3_first && !stage3_keep} + {1'b0, stage3_last_error};
    end
  end

  assign error_total = error_events + {1'b0, error_waiting};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_data_event <= 1'b0;
      error_waiting  <= 1'b0;
    end else begin
      err_data_event <= error_total != 2'd0;
      error_waiting  <= error_total[1];
    end
  end

  // Stage 4: into the W buffer. A burst's first beat waits until its address
  // has left, so AW is never behind W at the pins.
  logic         stage4_valid;
  logic         stage4_first;
  logic         stage4_end;
  logic [255:0] stage4_data;
  logic         stage4_clk;
  logic         data_stall;
  logic         data_push;
  logic         data_ready;
  logic [1:0]   data_count;
  logic [1:0]   address_waiting;
  logic         address_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (flow) begin
      stage4_valid <= stage3_valid && stage3_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      stage4_first <= stage3_first;
      stage4_end   <= stage3_end;
    end
  end

  wbm_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (flow && stage3_valid && stage3_keep),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_data <= stage3_data;
  end

  // Bursts whose address is queued or sent and whose first beat is not yet
  // in the W buffer. The address of the oldest has left once the AW buffer
  // holds fewer entries than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_waiting <= 2'd0;
    end else begin
      address_waiting <= address_waiting + {1'b0, address_push}
                         - {1'b0, data_push && stage4_first};
    end
  end

  assign address_sent = address_count < address_waiting;
  assign data_stall   = stage4_valid && (!data_ready || (stage4_first && !address_sent));
  assign data_push    = stage4_valid && flow;

  wbm_out_buffer #(
    .WIDTH (257)
  ) u_w_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (data_push),
    .in_ready  (data_ready),
    .in_data   ({stage4_end, stage4_data}),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wlast, axi_wdata}),
    .count     (data_count)
  );

  // The whole pipeline moves or holds together. A descriptor still waiting
  // for its bank also holds the next chunk's last beat.
  assign flow = !(data_stall || address_stall || context_stall || descriptor_stall);

endmodule
