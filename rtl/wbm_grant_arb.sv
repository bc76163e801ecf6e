// Rotating grant, restructured for one cycle. The entries form groups of 16,
// and every group finds in parallel whether it has an eligible entry, whether
// it has one at or above the pointer, and its first such entry, so only the
// group choice and one AND remain in series. The pointer is kept as a one-hot
// group and entry masks, which the grant loads without an incrementer.
module wbm_grant_arb #(
  parameter int N_ENTRIES = 192
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N_ENTRIES-1:0] eligible,
  input  logic                 enable,
  output logic [N_ENTRIES-1:0] grant,
  output logic                 grant_valid,
  output logic [7:0]           grant_index
);

  localparam int GROUPS = N_ENTRIES / 16;

  // Pointer state
  logic [GROUPS-1:0] group_at;
  logic [GROUPS-1:2] group_above;
  logic [GROUPS-1:0] above_mask;
  logic [15:0]       entry_mask;

  // Per-group terms
  logic [15:0]       group_eligible  [GROUPS];
  logic [15:0]       masked_eligible [GROUPS];
  logic [15:0]       below_all       [GROUPS];
  logic [15:0]       below_masked    [GROUPS];
  logic [15:0]       first_used      [GROUPS];
  logic [15:0]       below_used      [GROUPS];
  // The group any terms come from a module that synthesis keeps as a level of its
  // own, so that a change to the grant order can gate them on the routed database.
  (* keep *) logic [GROUPS-1:0] any_all;
  (* keep *) logic [GROUPS-1:0] any_masked;
  logic [GROUPS-1:0] use_masked;

  // Group choice
  logic              pointer_hit;
  logic [GROUPS-1:0] above_hit;
  logic              any_above;
  logic [GROUPS-1:0] first_above;
  logic [GROUPS-1:0] first_any;
  logic              any_eligible;
  logic [GROUPS-1:0] group_select;
  logic              grant_now;

  // Entry choice and next pointer
  logic [15:0]       entry_onehot;
  logic [15:0]       entry_mask_next;
  logic [GROUPS-1:0] group_above_next;
  logic [3:0]        entry_number;
  logic [3:0]        group_number;

  wbm_group_any #(
    .GROUPS (GROUPS)
  ) u_group_any (
    .eligible   (eligible),
    .entry_mask (entry_mask),
    .any_all    (any_all),
    .any_masked (any_masked)
  );

  // Group terms, in parallel. A group uses its masked terms only when it
  // holds the pointer and has an eligible entry at or above it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_eligible[g]  = eligible[16*g +: 16];
      masked_eligible[g] = group_eligible[g] & entry_mask;
      for (int k = 0; k < 16; k++) begin
        below_all[g][k]    = |(group_eligible[g] & ((16'd1 << k) - 16'd1));
        below_masked[g][k] = |(masked_eligible[g] & ((16'd1 << k) - 16'd1));
      end
      use_masked[g] = group_at[g] & any_masked[g];
      if (use_masked[g]) begin
        first_used[g] = masked_eligible[g] & ~below_masked[g];
        below_used[g] = below_masked[g];
      end else begin
        first_used[g] = group_eligible[g] & ~below_all[g];
        below_used[g] = below_all[g];
      end
    end
  end

  // Groups above the pointer. Group 0 is never above it, and group 1 is above
  // it exactly when the pointer is in group 0, so only the rest are flops.
  assign above_mask = {group_above, group_at[0], 1'b0};

  // Group choice: the pointer group above the pointer, then the groups above
  // it, then from group 0 again with nothing masked
  always_comb begin
    pointer_hit  = |use_masked;
    above_hit    = any_all & above_mask;
    any_above    = |above_hit;
    any_eligible = |any_all;
    for (int g = 0; g < GROUPS; g++) begin
      first_above[g] = above_hit[g] & ~|(above_hit & ((GROUPS'(1) << g) - GROUPS'(1)));
      first_any[g]   = any_all[g] & ~|(any_all & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
    group_select = (group_at & {GROUPS{pointer_hit}})
                   | (first_above & {GROUPS{!pointer_hit}})
                   | (first_any & {GROUPS{!pointer_hit && !any_above}});
    grant_now    = enable & any_eligible;
  end

  // Grant: each group needs only its own select and first entry
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      grant[16*g +: 16] = {16{grant_now & group_select[g]}} & first_used[g];
    end
  end

  // Next pointer: the group granted and every entry above the one granted.
  // An empty entry mask stands for the start of the next group.
  always_comb begin
    entry_onehot    = '0;
    entry_mask_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      entry_onehot    = entry_onehot | ({16{group_select[g]}} & first_used[g]);
      entry_mask_next = entry_mask_next | ({16{group_select[g]}} & below_used[g]);
      group_above_next[g] = |(group_select & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  // Index encode
  always_comb begin
    entry_number = '0;
    group_number = '0;
    for (int k = 0; k < 16; k++) begin
      entry_number = entry_number | ({4{entry_onehot[k]}} & 4'(k));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_number = group_number | ({4{group_select[g]}} & 4'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_at    <= GROUPS'(1);
      group_above <= '1;
      entry_mask  <= '1;
      grant_valid <= 1'b0;
      grant_index <= '0;
    end else begin
      grant_valid <= grant_now;
      if (grant_now) begin
        group_at    <= group_select;
        group_above <= group_above_next[GROUPS-1:2];
        entry_mask  <= entry_mask_next;
        grant_index <= {group_number, entry_number};
      end
    end
  end

endmodule
