// Landing tracker. Each landing sets its chunk's bit in the write's bitmap word
// by a read-modify-write of the single-port bitmap macro, and the write has
// landed once the word is all ones. A landing of the same write as the one
// ahead of it takes that one's merged word instead of a read, so the responses
// of one write land one a cycle. Admission's clears of new bitmap words queue
// behind the landings and take the port in their free cycles. We also keep the
// flush accounting here: unlanded writes and a flush sequence number per
// namespace, and the namespace and sequence number recorded for each write.
module wbm_land #(
  parameter int N_ENTRIES = 192
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Landing events from the descriptor unit
  input  logic        land_valid,
  output logic        land_ready,
  input  logic [7:0]  land_tag,
  input  logic [5:0]  land_chunk,
  input  logic        land_error,
  input  logic        land_fua,

  // Accepted commands
  input  logic        admit_write_valid,
  input  logic [7:0]  admit_write_tag,
  input  logic [3:0]  admit_write_nsid,
  input  logic [5:0]  admit_write_chunks,
  input  logic        admit_flush_valid,
  input  logic [3:0]  admit_flush_nsid,
  output logic [3:0]  clear_queued,

  // Count and sequence number of a flush being loaded
  output logic [7:0]  flush_load_count,
  output logic        flush_load_zero,
  output logic [4:0]  flush_load_seq,

  // Landing results, to the gate
  output logic        event_valid,
  output logic [7:0]  event_tag,
  output logic        event_landed,
  output logic        event_error,
  output logic        event_fua_down,
  output logic [3:0]  event_nsid,
  output logic [4:0]  event_seq
);

  localparam int WRITES      = N_ENTRIES - 16;
  localparam int EVENT_DEPTH = 8;
  localparam int CLEAR_DEPTH = 8;
  localparam int CLEAR_WAIT  = 8;

  // Event queue
  logic [EVENT_DEPTH-1:0][15:0] event_queue;
  logic [2:0]                   event_read_pointer;
  logic [2:0]                   event_write_pointer;
  logic [3:0]                   event_count;
  logic [3:0]                   event_count_next;
  logic                         event_push;
  logic                         event_pop;
  logic                         candidate_valid;
  logic [15:0]                  candidate;

  // Clear queue
  logic [CLEAR_DEPTH-1:0][13:0] clear_queue;
  logic [2:0]                   clear_read_pointer;
  logic [2:0]                   clear_write_pointer;
  logic [3:0]                   clear_count;
  logic                         clear_push;
  logic                         clear_pop;
  logic                         clear_pending;
  logic                         clear_go;
  logic [3:0]                   clear_wait;
  logic                         clear_urgent;
  logic [13:0]                  clear_head;
  logic [63:0]                  clear_word;

  // Read-modify-write pipeline
  logic        candidate_follows;
  logic        landing_read;
  logic        event_issue;
  logic        write_back;
  logic        data_valid;
  logic        data_follows;
  logic [7:0]  data_tag;
  logic [5:0]  data_chunk;
  logic        data_error;
  logic        data_fua;
  logic [3:0]  data_nsid;
  logic [4:0]  data_seq;
  logic        merge_valid;
  logic        merge_follows;
  logic [7:0]  merge_tag;
  logic [5:0]  merge_chunk;
  logic        merge_error;
  logic        merge_fua;
  logic [3:0]  merge_nsid;
  logic [4:0]  merge_seq;
  logic [63:0] read_word;
  logic [63:0] merged_word;
  logic        forward_valid;
  logic [63:0] forward_word;
  logic        read_word_clk;
  logic        forward_word_clk;

  // Macro port
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // Flush accounting
  logic [WRITES-1:0][3:0] write_nsid;
  logic [WRITES-1:0][4:0] write_seq;
  logic [15:0][4:0]       namespace_seq;
  logic [15:0][7:0]       namespace_unlanded;
  logic                   same_cycle_landing;

  // Event queue, bypassed when empty. Every event is taken. land_ready only
  // asks the descriptor unit to start no new read, and falls early enough for
  // the two events that may already be on their way.
  assign candidate_valid = event_count != 4'd0 || land_valid;
  assign candidate       = event_count != 4'd0 ? event_queue[event_read_pointer]
                                               : {land_fua, land_error, land_chunk, land_tag};
  assign event_pop       = event_issue && event_count != 4'd0;
  assign event_push      = land_valid && !(event_issue && event_count == 4'd0);
  assign event_count_next = event_count + 4'(event_push) - 4'(event_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_read_pointer  <= '0;
      event_write_pointer <= '0;
      event_count         <= '0;
      land_ready          <= 1'b0;
    end else begin
      event_read_pointer  <= event_read_pointer + 3'(event_pop);
      event_write_pointer <= event_write_pointer + 3'(event_push);
      event_count         <= event_count_next;
      land_ready          <= event_count_next <= 4'(EVENT_DEPTH - 3);
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_queue[event_write_pointer] <= {land_fua, land_error, land_chunk, land_tag};
    end
  end

  // Queue bounds, and no landing read of a word whose clear is still queued
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(event_push && event_count == 4'(EVENT_DEPTH)));
      assert (!(clear_push && clear_count == 4'(CLEAR_DEPTH)));
      for (int i = 0; i < CLEAR_DEPTH; i++) begin
        assert (!(landing_read && 4'(3'(i) - clear_read_pointer) < clear_count
                  && clear_queue[i][7:0] == candidate[7:0]));
      end
    end
  end

  // Clear queue, bypassed when empty
  assign clear_pending = clear_count != 4'd0 || admit_write_valid;
  assign clear_head    = clear_count != 4'd0 ? clear_queue[clear_read_pointer]
                                             : {admit_write_chunks, admit_write_tag};
  assign clear_pop     = clear_go && clear_count != 4'd0;
  assign clear_push    = admit_write_valid && !(clear_go && clear_count == 4'd0);
  assign clear_queued  = clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_read_pointer  <= '0;
      clear_write_pointer <= '0;
      clear_count         <= '0;
    end else begin
      clear_read_pointer  <= clear_read_pointer + 3'(clear_pop);
      clear_write_pointer <= clear_write_pointer + 3'(clear_push);
      clear_count         <= clear_count + 4'(clear_push) - 4'(clear_pop);
    end
  end

  // A queued clear that has waited CLEAR_WAIT cycles goes ahead of the landing
  // reads. Each clear is then done within 11 cycles at the head of the queue,
  // 88 cycles after its admission at most, well before the 128 beats of the
  // write's first chunk can be in and its first landing can read the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= '0;
    end else if (clear_go || clear_count == 4'd0) begin
      clear_wait <= '0;
    end else begin
      clear_wait <= clear_wait + 4'd1;
    end
  end

  assign clear_urgent = clear_wait >= 4'(CLEAR_WAIT);

  always_ff @(posedge clk) begin
    if (clear_push) begin
      clear_queue[clear_write_pointer] <= {admit_write_chunks, admit_write_tag};
    end
  end

  // Chunks at and below the count read 0, the rest read 1
  assign clear_word = ~({64{1'b1}} >> (6'd63 - clear_head[13:8]));

  // Follower of the event ahead, which is the youngest one in flight
  assign candidate_follows = data_valid ? candidate[7:0] == data_tag
                                        : merge_valid && candidate[7:0] == merge_tag;

  // Port order: write-back, then a new read, then clear, except that an urgent
  // clear goes before the read. Only the last event of a run of followers
  // writes back, because each follower merges over the word of the event
  // ahead. A follower needs no read, so it issues even when the port is taken.
  // Events of different writes still need the port twice.
  assign write_back   = merge_valid && !(data_valid && data_follows);
  assign landing_read = candidate_valid && !candidate_follows && !write_back && !clear_urgent;
  assign clear_go     = clear_pending && !write_back && !landing_read;
  assign event_issue  = landing_read || (candidate_valid && candidate_follows);

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = candidate[7:0];
    ram_wdata = merged_word;
    if (write_back) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = merge_tag;
    end else if (clear_go) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = clear_head[7:0];
      ram_wdata = clear_word;
    end else if (landing_read) begin
      ram_ce = 1'b1;
    end
  end

  wbm_sram_sp #(
    .BITS (64)
  ) u_bitmap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Read stage to data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      data_valid  <= event_issue;
      merge_valid <= data_valid;
    end
  end

  // The data stage loads whenever there is a candidate, and its valid flop
  // says whether it issued, which keeps the follower test off the enables.
  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      data_follows <= candidate_follows;
      data_tag   <= candidate[7:0];
      data_chunk <= candidate[13:8];
      data_error <= candidate[14];
      data_fua   <= candidate[15];
      data_nsid  <= write_nsid[candidate[7:0]];
      data_seq   <= write_seq[candidate[7:0]];
    end
    if (data_valid) begin
      merge_follows <= data_follows;
      merge_tag   <= data_tag;
      merge_chunk <= data_chunk;
      merge_error <= data_error;
      merge_fua   <= data_fua;
      merge_nsid  <= data_nsid;
      merge_seq   <= data_seq;
    end
  end

  wbm_clock_gate u_read_word_gate (
    .clk       (clk),
    .enable    (data_valid && !data_follows),
    .scan_en   (scan_en),
    .gated_clk (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= ram_rdata;
  end

  // Merge stage. The forward register holds the merged word of the event
  // ahead, which a follower takes in place of the macro's word.
  assign merged_word = (merge_follows ? forward_word : read_word) | (64'd1 << merge_chunk);

  wbm_clock_gate u_forward_word_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (forward_word_clk)
  );

  always_ff @(posedge forward_word_clk) begin
    forward_word <= merged_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid  <= 1'b0;
      event_landed   <= 1'b0;
      event_error    <= 1'b0;
      event_fua_down <= 1'b0;
    end else begin
      forward_valid  <= merge_valid;
      event_landed   <= merge_valid && &merged_word;
      event_error    <= merge_valid && merge_error;
      event_fua_down <= merge_valid && merge_error && merge_fua;
    end
  end

  assign event_valid = forward_valid;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      event_tag  <= merge_tag;
      event_nsid <= merge_nsid;
      event_seq  <= merge_seq;
    end
  end

  // Namespace and sequence number of each write
  always_ff @(posedge clk) begin
    for (int t = 0; t < WRITES; t++) begin
      if (admit_write_valid && admit_write_tag == 8'(t)) begin
        write_nsid[t] <= admit_write_nsid;
        write_seq[t]  <= namespace_seq[admit_write_nsid];
      end
    end
  end

  // Per-namespace counters. A flush loaded in the cycle where a write of its
  // namespace lands does not count that write.
  assign same_cycle_landing = event_valid && event_landed && event_nsid == admit_flush_nsid;
  assign flush_load_count   = namespace_unlanded[admit_flush_nsid] - 8'(same_cycle_landing);
  assign flush_load_zero    = namespace_unlanded[admit_flush_nsid] == 8'd0
                              || (namespace_unlanded[admit_flush_nsid] == 8'd1 && same_cycle_landing);
  assign flush_load_seq     = namespace_seq[admit_flush_nsid] + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      namespace_seq      <= '0;
      namespace_unlanded <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        logic up;
        logic down;

        up   = admit_write_valid && admit_write_nsid == 4'(n);
        down = event_valid && event_landed && event_nsid == 4'(n);
        namespace_unlanded[n] <= namespace_unlanded[n] + 8'(up) - 8'(down);
        if (admit_flush_valid && admit_flush_nsid == 4'(n)) begin
          namespace_seq[n] <= namespace_seq[n] + 5'd1;
        end
      end
    end
  end

endmodule
