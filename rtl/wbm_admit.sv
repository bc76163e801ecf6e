// Admission. A command is registered at the pin, checked in the next cycle
// (stage A) and recorded in the cycle after (stage B), where its context
// writes, bitmap clear, flush accounting and flush entry load start.
// cmd_ready is a flop, so it must leave room for the command still in the pin
// register as well as the one it lets in.
module wbm_admit #(
  parameter int N_ENTRIES = 192
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Command port
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [127:0]          cmd_data,

  // Slot and register state
  input  logic                  fill_done,
  input  logic [1:0]            slot_release,
  input  logic [10:0]           holdup_limit,
  input  logic [N_ENTRIES-17:0] write_active,
  input  logic [15:0]           flush_active,
  input  logic [2:0]            cpl_ctx_pending,
  input  logic [3:0]            clear_queued,

  // Write allocation in the gate (stage A)
  output logic                  alloc_valid,
  output logic [7:0]            alloc_tag,
  output logic                  alloc_fua,
  output logic [5:0]            alloc_chunks,

  // Accepted commands (stage B)
  output logic                  admit_write_valid,
  output logic [7:0]            admit_write_tag,
  output logic                  admit_write_fua,
  output logic [5:0]            admit_write_chunks,
  output logic                  admit_flush_valid,
  output logic [3:0]            admit_flush_entry,
  output logic [3:0]            admit_nsid,
  output logic [15:0]           admit_cid,
  output logic [15:0]           admit_sqid,

  // Command context write to ingress
  output logic                  ctx_wr_valid,
  output logic [7:0]            ctx_wr_tag,
  output logic [63:0]           ctx_wr_data,

  output logic                  err_cmd_event,
  output logic [10:0]           committed
);

  localparam int WRITES = N_ENTRIES - 16;

  // Pin register
  logic         held_valid;
  logic         ready_before;
  logic [127:0] command;
  logic         command_in_range;
  logic         command_clk;

  // Stage A
  logic                 taken;
  logic [1:0]           opcode;
  logic [255:0]         active_padded;
  logic                 tag_held;
  logic                 accept_write;
  logic                 accept_flush;
  logic [15:0]          flush_free;
  logic [15:0]          flush_pick;
  logic [3:0]           flush_entry;
  logic [4:0]           flush_free_count;
  logic [6:0]           command_slots;
  logic [6:0]           stage_a_slots;

  // Stage B
  logic        held_tag_drop;
  logic [6:0]  held_tag_slots;
  logic [47:0] admit_lba;
  logic        admit_clk;

  // Ready
  logic [11:0] committed_next;
  logic        room_for_two;
  logic        flush_room_for_two;
  logic        waiting;
  logic        waiting_fits;
  logic        ctx_room;
  logic        clear_room;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      ready_before <= 1'b0;
      alloc_valid  <= 1'b0;
    end else begin
      held_valid   <= cmd_valid;
      ready_before <= cmd_ready;
      alloc_valid  <= cmd_valid && cmd_ready && cmd_data[1:0] == 2'd0 && cmd_data[15:8] < 8'(WRITES);
    end
  end

  wbm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command          <= cmd_data;
    command_in_range <= cmd_data[15:8] < 8'(WRITES);
  end

  assign alloc_tag    = command[15:8];
  assign alloc_fua    = command[2];
  assign alloc_chunks = command[25:20];

  // Stage A: checks and flush entry choice
  assign taken         = held_valid && ready_before;
  assign opcode        = command[1:0];
  assign active_padded = 256'(write_active);
  assign tag_held      = active_padded[alloc_tag];
  assign accept_write  = alloc_valid && !tag_held;

  always_comb begin
    flush_free = ~flush_active;
    if (admit_flush_valid) begin
      flush_free[admit_flush_entry] = 1'b0;
    end
    flush_pick       = flush_free & ~(flush_free - 16'd1);
    flush_entry      = '0;
    flush_free_count = '0;
    for (int f = 0; f < 16; f++) begin
      flush_entry      = flush_entry | ({4{flush_pick[f]}} & 4'(f));
      flush_free_count = flush_free_count + 5'(flush_free[f]);
    end
  end

  assign accept_flush  = taken && opcode == 2'd1 && flush_free != 16'd0;
  assign command_slots = 7'(command[25:20]) + 7'd1;
  assign stage_a_slots = alloc_valid ? command_slots : 7'd0;

  // Stage B registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_write_valid <= 1'b0;
      admit_flush_valid <= 1'b0;
      held_tag_drop     <= 1'b0;
      err_cmd_event     <= 1'b0;
    end else begin
      admit_write_valid <= accept_write;
      admit_flush_valid <= accept_flush;
      held_tag_drop     <= alloc_valid && tag_held;
      err_cmd_event     <= taken && !accept_write && !accept_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      held_tag_slots <= command_slots;
    end
  end

  wbm_clock_gate u_admit_gate (
    .clk       (clk),
    .enable    (accept_write || accept_flush),
    .scan_en   (scan_en),
    .gated_clk (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    admit_write_tag    <= alloc_tag;
    admit_write_fua    <= alloc_fua;
    admit_write_chunks <= alloc_chunks;
    admit_flush_entry  <= flush_entry;
    admit_nsid         <= command[19:16];
    admit_cid          <= command[47:32];
    admit_sqid         <= command[63:48];
    admit_lba          <= command[111:64];
  end

  // The ready rules leave a flush entry for every flush taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(taken && opcode == 2'd1 && flush_free == 16'd0));
    end
  end

  assign ctx_wr_valid = admit_write_valid;
  assign ctx_wr_tag   = admit_write_tag;
  assign ctx_wr_data  = {5'd0, admit_write_chunks, admit_write_fua, admit_nsid, admit_lba};

  // Committed slots. A write with a valid tag adds its slots in stage A and
  // gives them back in stage B if its tag was held, so the ready logic never
  // waits on the tag lookup.
  assign committed_next = 12'(committed) + 12'(stage_a_slots)
                          - (held_tag_drop ? 12'(held_tag_slots) : 12'd0)
                          - 12'(slot_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed_next[10:0];
    end
  end

  // Room for two worst-case commands: the handshake this flop lets in and the
  // one that may take place while it is being computed
  assign room_for_two       = 12'(committed) + 12'(stage_a_slots) + 12'd128 <= 12'(holdup_limit);
  assign flush_room_for_two = (taken && opcode == 2'd1) ? flush_free_count >= 5'd3
                                                         : flush_free_count >= 5'd2;

  // A command held on the pins with no handshake in this cycle or the last
  assign waiting = held_valid && !ready_before && !cmd_ready;

  always_comb begin
    case (opcode)
      2'd0:    waiting_fits = !command_in_range
                              || 12'(committed) + 12'(command_slots) <= 12'(holdup_limit);
      2'd1:    waiting_fits = flush_free_count != 5'd0;
      default: waiting_fits = 1'b1;
    endcase
  end

  // The completion context queue holds four writes. Counting every write that
  // may still reach it keeps it from overflowing during a long run of grants.
  assign ctx_room = 3'(cpl_ctx_pending) + 3'(admit_write_valid) + 3'(alloc_valid) + 3'(cmd_ready) <= 3'd3;

  // The landing tracker's bitmap clear queue holds eight writes, counted the same way
  assign clear_room = clear_queued + 4'(admit_write_valid) + 4'(alloc_valid) + 4'(cmd_ready) <= 4'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= fill_done && ctx_room && clear_room
                   && ((room_for_two && flush_room_for_two) || (waiting && waiting_fits));
    end
  end

endmodule
