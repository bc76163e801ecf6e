// Free-slot FIFO. The two register files hold 1,024 slot numbers, four
// 16-bit fields a word, with even words in u_free_ram0 and odd words in
// u_free_ram1. After reset both macros are written every cycle until all
// slots are in. Freed slots are staged for a cycle and written field by
// field through the bit mask, two a cycle at most, and the head of the FIFO
// is read ahead into two flops so that a pop takes effect at once.
module wbm_slot_alloc (
  input  logic        clk,
  input  logic        rst_n,
  output logic        slot_available,
  output logic [9:0]  slot_number,
  input  logic        slot_pop,
  input  logic        done_free_valid,
  input  logic [9:0]  done_free_slot,
  input  logic        error_free_valid,
  input  logic [9:0]  error_free_slot,
  output logic [1:0]  slot_release,
  output logic [10:0] free_count,
  output logic        fill_done
);

  // Fill after reset
  logic [6:0] fill_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_address <= 7'd0;
      fill_done    <= 1'b0;
    end else if (!fill_done) begin
      fill_address <= fill_address + 7'd1;
      fill_done    <= fill_address == 7'd127;
    end
  end

  // Staged frees
  logic       stage_first_valid;
  logic       stage_second_valid;
  logic [9:0] stage_first_slot;
  logic [9:0] stage_second_slot;
  logic       single_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first_valid  <= 1'b0;
      stage_second_valid <= 1'b0;
      single_release     <= 1'b0;
    end else begin
      stage_first_valid  <= done_free_valid || error_free_valid;
      stage_second_valid <= done_free_valid && error_free_valid;
      single_release     <= done_free_valid ^ error_free_valid;
    end
  end

  assign slot_release = {stage_second_valid, single_release};

  always_ff @(posedge clk) begin
    stage_first_slot  <= done_free_valid ? done_free_slot : error_free_slot;
    stage_second_slot <= error_free_slot;
  end

  // Write port: fill, or the staged frees at the tail
  logic [9:0]  tail;
  logic [9:0]  tail_next_field;
  logic [1:0]  write_enable;
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];
  logic [1:0]  written_count;

  assign tail_next_field = tail + 10'd1;
  assign written_count   = {1'b0, stage_first_valid} + {1'b0, stage_second_valid};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_enable[m]  = 1'b0;
      write_address[m] = tail[9:3];
      write_data[m]    = '0;
      write_mask[m]    = '0;
      if (!fill_done) begin
        write_enable[m]  = 1'b1;
        write_address[m] = fill_address;
        write_mask[m]    = '1;
        for (int f = 0; f < 4; f++) begin
          write_data[m][16*f +: 16] = {6'd0, fill_address, m[0], f[1:0]};
        end
      end else begin
        if (stage_first_valid && tail[2] == m[0]) begin
          write_enable[m]  = 1'b1;
          write_address[m] = tail[9:3];
          write_mask[m] = write_mask[m] | (64'hFFFF << (16*tail[1:0]));
        end
        if (stage_second_valid && tail_next_field[2] == m[0]) begin
          write_enable[m]  = 1'b1;
          write_address[m] = tail_next_field[9:3];
          write_mask[m] = write_mask[m] | (64'hFFFF << (16*tail_next_field[1:0]));
        end
        for (int f = 0; f < 4; f++) begin
          if (stage_second_valid && f[1:0] == tail_next_field[1:0]) begin
            write_data[m][16*f +: 16] = {6'd0, stage_second_slot};
          end else begin
            write_data[m][16*f +: 16] = {6'd0, stage_first_slot};
          end
        end
      end
    end
  end

  // Read ahead into the prefetch flops
  logic [9:0]  read_pointer;
  logic [10:0] stored_count;
  logic        read_start;
  logic        read_returning;
  logic        read_macro;
  logic [1:0]  read_field;
  logic [63:0] read_data [2];
  logic [9:0]  returned_slot;
  logic        popped;
  logic [1:0]  prefetch_valid;
  logic [9:0]  prefetch_head_slot;
  logic [9:0]  prefetch_next_slot;
  logic [1:0]  kept_valid;
  logic [9:0]  kept_slot [2];
  logic        room_after;

  assign popped        = slot_pop && prefetch_valid[0];
  assign returned_slot = read_data[read_macro][16*read_field +: 10];

  always_comb begin
    kept_valid   = popped ? {1'b0, prefetch_valid[1]} : prefetch_valid;
    kept_slot[0] = popped ? prefetch_next_slot : prefetch_head_slot;
    kept_slot[1] = prefetch_next_slot;
    if (read_returning) begin
      if (!kept_valid[0]) begin
        kept_valid[0] = 1'b1;
        kept_slot[0]  = returned_slot;
      end else begin
        kept_valid[1] = 1'b1;
        kept_slot[1]  = returned_slot;
      end
    end
  end

  assign room_after = !kept_valid[1];
  assign read_start = fill_done && stored_count != 11'd0 && room_after && !read_returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 2'b00;
      read_returning <= 1'b0;
    end else begin
      prefetch_valid <= kept_valid;
      read_returning <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_head_slot <= kept_slot[0];
    prefetch_next_slot <= kept_slot[1];
    if (read_start) begin
      read_macro <= read_pointer[2];
      read_field <= read_pointer[1:0];
    end
  end

  assign slot_available = prefetch_valid[0];
  assign slot_number    = prefetch_head_slot;

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail         <= 10'd0;
      read_pointer <= 10'd0;
      stored_count <= 11'd0;
      free_count   <= 11'd0;
    end else if (!fill_done) begin
      stored_count <= stored_count + 11'd8;
      free_count   <= free_count + 11'd8;
    end else begin
      tail         <= tail + {8'd0, written_count};
      read_pointer <= read_pointer + {9'd0, read_start};
      stored_count <= stored_count + {9'd0, written_count} - {10'd0, read_start};
      free_count   <= free_count + {9'd0, written_count} - {10'd0, popped};
    end
  end

  // Macros
  wbm_sram_tp #(
    .WORDS (128)
  ) u_free_ram0 (
    .clk          (clk),
    .read_enable  (read_start && !read_pointer[2]),
    .read_addr    (read_pointer[9:3]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_address[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0])
  );

  wbm_sram_tp #(
    .WORDS (128)
  ) u_free_ram1 (
    .clk          (clk),
    .read_enable  (read_start && read_pointer[2]),
    .read_addr    (read_pointer[9:3]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_address[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1])
  );

endmodule
