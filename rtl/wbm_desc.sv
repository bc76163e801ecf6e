// Slot descriptors in four single-port banks (slot s in bank s[1:0] at word
// s[9:2]). Each cycle every bank serves one access, in this order: the link
// write that appends a landed slot behind the drain queue's tail, the
// ingress write, the landing read of a write response, the program-done
// read and the drain read. The landing read of a slot therefore never passes
// the ingress write of that slot, which ingress holds until it is taken. The
// queue's tail descriptor is kept in flops, so the link write needs no read.
module wbm_desc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [9:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         desc_wr_valid,
  output logic         desc_wr_ready,
  input  logic [9:0]   desc_wr_slot,
  input  logic [127:0] desc_wr_data,

  output logic         land_valid,
  input  logic         land_ready,
  output logic [7:0]   land_tag,
  output logic [5:0]   land_chunk,
  output logic         land_error,
  output logic         land_fua,
  output logic         err_resp_event,

  output logic         error_free_valid,
  output logic [9:0]   error_free_slot,

  output logic         append_valid,
  output logic [9:0]   append_slot,
  input  logic         queue_nonempty,

  input  logic         queue_rd_valid,
  input  logic [9:0]   queue_rd_slot,
  output logic         queue_rd_ready,
  output logic         queue_rd_data_valid,
  output logic [95:0]  queue_rd_desc,
  output logic [9:0]   queue_rd_next,

  input  logic         done_rd_valid,
  input  logic [9:0]   done_rd_slot,
  output logic         done_rd_ready,
  output logic         done_rd_data_valid,
  output logic [9:0]   done_rd_data_slot,
  output logic [7:0]   done_rd_tag,
  output logic         done_rd_fua
);

  // Write responses
  logic       response_valid;
  logic [9:0] response_slot;
  logic [1:0] response_code;
  logic       response_grant;

  wbm_skid_buffer #(
    .WIDTH (12)
  ) u_b_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_bvalid),
    .in_ready  (axi_bready),
    .in_data   ({axi_bresp, axi_bid}),
    .out_valid (response_valid),
    .out_ready (response_grant),
    .out_data  ({response_code, response_slot})
  );

  // Link write: the old tail points to the slot landing now
  logic         landing_valid;
  logic         landing_error;
  logic [9:0]   landing_slot;
  logic [9:0]   tail_slot;
  logic [127:0] tail_desc;
  logic         link_valid;
  logic [127:0] link_data;

  assign link_valid = append_valid && queue_nonempty;
  assign link_data  = {tail_desc[127:120], append_slot, tail_desc[109:0]};

  // Bank arbitration
  logic [127:0] write_data;
  logic [3:0]   bank_link;
  logic [3:0]   bank_ingress_wait;
  logic [3:0]   bank_ingress;
  logic [3:0]   bank_response;
  logic [3:0]   bank_done;
  logic [3:0]   bank_queue;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_read_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_link[b]         = link_valid && tail_slot[1:0] == b[1:0];
      bank_ingress_wait[b] = desc_wr_valid && desc_wr_slot[1:0] == b[1:0];
      bank_ingress[b]      = bank_ingress_wait[b] && !link_valid;
      bank_response[b]     = response_valid && response_slot[1:0] == b[1:0];
      bank_done[b]         = done_rd_valid && done_rd_slot[1:0] == b[1:0];
      bank_queue[b]        = queue_rd_valid && queue_rd_slot[1:0] == b[1:0];
    end
  end

  // The two writes share one data bus, so the ingress write waits for any
  // link write. It is posted well before its burst can be answered, and its
  // bank serves no read while it waits.
  assign desc_wr_ready  = desc_wr_valid && !link_valid;
  // The landing tracker lowers land_ready early enough for the reads
  // already started, so no landing event is ever refused.
  assign response_grant = response_valid && land_ready
                          && !bank_link[response_slot[1:0]]
                          && !bank_ingress_wait[response_slot[1:0]];
  assign done_rd_ready  = done_rd_valid
                          && !bank_link[done_rd_slot[1:0]]
                          && !bank_ingress_wait[done_rd_slot[1:0]]
                          && !bank_response[done_rd_slot[1:0]];
  assign queue_rd_ready = queue_rd_valid
                          && !bank_link[queue_rd_slot[1:0]]
                          && !bank_ingress_wait[queue_rd_slot[1:0]]
                          && !bank_response[queue_rd_slot[1:0]]
                          && !bank_done[queue_rd_slot[1:0]];

  assign write_data = link_valid ? link_data : desc_wr_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = bank_link[b] || bank_ingress[b]
                       || (bank_response[b] && response_grant)
                       || (bank_done[b] && done_rd_ready)
                       || (bank_queue[b] && queue_rd_ready);
      bank_write[b]  = bank_link[b] || bank_ingress[b];
      if (bank_link[b]) begin
        bank_address[b] = tail_slot[9:2];
      end else if (bank_ingress[b]) begin
        bank_address[b] = desc_wr_slot[9:2];
      end else if (bank_response[b]) begin
        bank_address[b] = response_slot[9:2];
      end else if (bank_done[b]) begin
        bank_address[b] = done_rd_slot[9:2];
      end else begin
        bank_address[b] = queue_rd_slot[9:2];
      end
    end
  end

  wbm_sram_sp #(
    .BITS (128)
  ) u_desc_ram0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_data),
    .rdata (bank_read_data[0])
  );

  wbm_sram_sp #(
    .BITS (128)
  ) u_desc_ram1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_data),
    .rdata (bank_read_data[1])
  );

  wbm_sram_sp #(
    .BITS (128)
  ) u_desc_ram2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (write_data),
    .rdata (bank_read_data[2])
  );

  wbm_sram_sp #(
    .BITS (128)
  ) u_desc_ram3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (write_data),
    .rdata (bank_read_data[3])
  );

  // Landing read returns: append or free, and report to the landing tracker
  logic [127:0] landing_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
      append_valid  <= 1'b0;
    end else begin
      landing_valid <= response_grant;
      append_valid  <= response_grant && !response_code[1];
    end
  end

  always_ff @(posedge clk) begin
    if (response_grant) begin
      landing_error <= response_code[1];
      landing_slot  <= response_slot;
    end
  end

  assign append_slot  = landing_slot;
  assign landing_desc = bank_read_data[landing_slot[1:0]];

  logic tail_clk;

  wbm_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (append_valid),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_slot <= landing_slot;
    tail_desc <= landing_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid       <= 1'b0;
      error_free_valid <= 1'b0;
    end else begin
      land_valid       <= landing_valid;
      error_free_valid <= landing_valid && landing_error;
    end
  end

  assign err_resp_event = error_free_valid;

  always_ff @(posedge clk) begin
    if (landing_valid) begin
      land_tag        <= landing_desc[103:96];
      land_chunk      <= landing_desc[109:104];
      land_fua        <= landing_desc[14];
      land_error      <= landing_error;
      error_free_slot <= landing_slot;
    end
  end

  // Program-done read returns
  logic       done_returning;
  logic [9:0] done_returning_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_returning     <= 1'b0;
      done_rd_data_valid <= 1'b0;
    end else begin
      done_returning     <= done_rd_ready;
      done_rd_data_valid <= done_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (done_rd_ready) begin
      done_returning_slot <= done_rd_slot;
    end
    if (done_returning) begin
      done_rd_data_slot <= done_returning_slot;
      done_rd_tag       <= bank_read_data[done_returning_slot[1:0]][103:96];
      done_rd_fua       <= bank_read_data[done_returning_slot[1:0]][14];
    end
  end

  // Drain read returns
  logic       queue_returning;
  logic [1:0] queue_returning_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_returning     <= 1'b0;
      queue_rd_data_valid <= 1'b0;
    end else begin
      queue_returning     <= queue_rd_ready;
      queue_rd_data_valid <= queue_returning;
    end
  end

  logic queue_data_clk;

  always_ff @(posedge clk) begin
    if (queue_rd_ready) begin
      queue_returning_bank <= queue_rd_slot[1:0];
    end
  end

  wbm_clock_gate u_queue_data_gate (
    .clk       (clk),
    .enable    (queue_returning),
    .scan_en   (scan_en),
    .gated_clk (queue_data_clk)
  );

  always_ff @(posedge queue_data_clk) begin
    queue_rd_desc <= bank_read_data[queue_returning_bank][95:0];
    queue_rd_next <= bank_read_data[queue_returning_bank][119:110];
  end

endmodule
