// Register file in the core_clk domain, reached through the register crossing
module wbm_csr (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the register crossing
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Settings
  output logic [10:0] holdup_limit,
  output logic [17:0] dram_base,

  // Status
  input  logic [10:0] committed,
  input  logic [10:0] free_count,
  input  logic [8:0]  active_count,

  // Events
  input  logic        err_cmd_event,
  input  logic        err_data_event,
  input  logic        err_resp_event,
  input  logic        flush_wait_event,
  input  logic        cpl_sent_event
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_HOLDUP_LIMIT = 8'h01;
  localparam logic [7:0] ADDR_DRAM_BASE    = 8'h02;
  localparam logic [7:0] ADDR_COMMITTED    = 8'h03;
  localparam logic [7:0] ADDR_FREE_SLOTS   = 8'h04;
  localparam logic [7:0] ADDR_ACTIVE       = 8'h05;
  localparam logic [7:0] ADDR_ERR_CMD      = 8'h06;
  localparam logic [7:0] ADDR_ERR_DATA     = 8'h07;
  localparam logic [7:0] ADDR_ERR_RESP     = 8'h08;
  localparam logic [7:0] ADDR_FLUSH_WAIT   = 8'h09;
  localparam logic [7:0] ADDR_CPL_COUNT    = 8'h0A;

  localparam logic [31:0] BLOCK_ID = 32'h57424D01;

  logic        write_access;
  logic [15:0] err_cmd;
  logic [15:0] err_data;
  logic [15:0] err_resp;
  logic [15:0] flush_wait;
  logic [31:0] cpl_count;

  assign write_access = reg_access && reg_write;

  // Saturating event count with write clear; an event in the clearing cycle is kept
  function automatic logic [15:0] count_event(logic [15:0] count, logic event_seen, logic clear);
    if (clear) begin
      count_event = {15'd0, event_seen};
    end else if (event_seen && count != 16'hFFFF) begin
      count_event = count + 16'd1;
    end else begin
      count_event = count;
    end
  endfunction

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdup_limit <= 11'd1024;
      dram_base    <= '0;
    end else if (write_access) begin
      if (reg_addr == ADDR_HOLDUP_LIMIT && reg_wdata >= 32'd64 && reg_wdata <= 32'd1024) begin
        holdup_limit <= reg_wdata[10:0];
      end
      if (reg_addr == ADDR_DRAM_BASE) begin
        dram_base <= reg_wdata[17:0];
      end
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_cmd    <= '0;
      err_data   <= '0;
      err_resp   <= '0;
      flush_wait <= '0;
      cpl_count  <= '0;
    end else begin
      err_cmd    <= count_event(err_cmd, err_cmd_event, write_access && reg_addr == ADDR_ERR_CMD);
      err_data   <= count_event(err_data, err_data_event, write_access && reg_addr == ADDR_ERR_DATA);
      err_resp   <= count_event(err_resp, err_resp_event, write_access && reg_addr == ADDR_ERR_RESP);
      flush_wait <= count_event(flush_wait, flush_wait_event, write_access && reg_addr == ADDR_FLUSH_WAIT);
      if (write_access && reg_addr == ADDR_CPL_COUNT) begin
        cpl_count <= 32'(cpl_sent_event);
      end else begin
        cpl_count <= cpl_count + 32'(cpl_sent_event);
      end
    end
  end

  // Read data, sampled by the crossing in the cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_access) begin
      reg_rdata <= '0;
      if (!reg_write) begin
        case (reg_addr)
          ADDR_ID:           reg_rdata <= BLOCK_ID;
          ADDR_HOLDUP_LIMIT: reg_rdata <= 32'(holdup_limit);
          ADDR_DRAM_BASE:    reg_rdata <= 32'(dram_base);
          ADDR_COMMITTED:    reg_rdata <= 32'(committed);
          ADDR_FREE_SLOTS:   reg_rdata <= 32'(free_count);
          ADDR_ACTIVE:       reg_rdata <= 32'(active_count);
          ADDR_ERR_CMD:      reg_rdata <= 32'(err_cmd);
          ADDR_ERR_DATA:     reg_rdata <= 32'(err_data);
          ADDR_ERR_RESP:     reg_rdata <= 32'(err_resp);
          ADDR_FLUSH_WAIT:   reg_rdata <= 32'(flush_wait);
          ADDR_CPL_COUNT:    reg_rdata <= cpl_count;
          default:           reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
