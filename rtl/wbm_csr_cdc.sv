// Register port crossing. The reg_clk side turns csr_req into an internal
// four-phase request, and the core_clk side performs one access per request
// and answers with an acknowledge level. Address, data and read data cross
// as values held stable while the synchronised request or acknowledge is
// high. A flag set asynchronously by the core reset holds csr_ack low at
// once, and its synchronised copy holds it low after that and makes the
// reg_clk side withdraw its request and drop a pending acknowledge until the
// core is out of reset, so the pending access is then requested again.
module wbm_csr_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  // The core reset is the core side's synchronous reset and also sets the
  // reg_clk side's flag asynchronously.
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // reg_clk side
  logic        request_pin;
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_seen;
  logic        acknowledge;
  logic        core_running;
  logic        core_running_seen;
  logic        ack_flop;
  logic [31:0] read_hold;

  wbm_reset_sync u_core_reset_flag (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  // The flag is asserted asynchronously, so the state below takes it only
  // through a synchroniser, and csr_ack alone sees it at once.
  wbm_sync #(
    .WIDTH (1)
  ) u_core_running_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_running),
    .q     (core_running_seen)
  );

  // The acknowledge resets to 1, so after a reg_clk reset we wait until the
  // core side has really dropped an acknowledge left from before.
  wbm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
      request     <= 1'b0;
      ack_flop    <= 1'b0;
      csr_rdata   <= 32'd0;
    end else begin
      request_pin <= csr_req;
      if (!core_running_seen) begin
        request  <= 1'b0;
        ack_flop <= 1'b0;
      end else if (!request && request_pin && !ack_flop && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request   <= 1'b0;
        ack_flop  <= 1'b1;
        csr_rdata <= read_hold;
      end
      if (!request_pin) begin
        ack_flop <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_write <= csr_write;
      request_addr  <= csr_addr;
      request_wdata <= csr_wdata;
    end
  end

  // The flag comes back two edges before its synchronised copy has dropped an
  // acknowledge taken in the reset, so both hold csr_ack low.
  assign csr_ack = ack_flop && core_running && core_running_seen && reg_rst_n;

  // core_clk side
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CAPTURE,
    DONE
  } phase_t;

  phase_t phase;
  logic   request_seen;

  wbm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase       <= IDLE;
      reg_access  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_access <= 1'b0;
      case (phase)
        IDLE: begin
          if (request_seen) begin
            reg_access <= 1'b1;
            phase      <= ACCESS;
          end
        end
        ACCESS: begin
          phase <= CAPTURE;
        end
        CAPTURE: begin
          acknowledge <= 1'b1;
          phase       <= DONE;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            phase       <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase == IDLE && request_seen) begin
      reg_write <= request_write;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
    if (phase == CAPTURE) begin
      read_hold <= reg_write ? 32'd0 : reg_rdata;
    end
  end

endmodule
