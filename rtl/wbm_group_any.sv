// Group any terms of the grant arbiter, kept as their own level through logic mapping
module wbm_group_any #(
  parameter int GROUPS = 12
) (
  input  logic [16*GROUPS-1:0] eligible,
  input  logic [15:0]          entry_mask,
  output logic [GROUPS-1:0]    any_all,
  output logic [GROUPS-1:0]    any_masked
);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      any_all[g]    = |eligible[16*g +: 16];
      any_masked[g] = |(eligible[16*g +: 16] & entry_mask);
    end
  end

endmodule
