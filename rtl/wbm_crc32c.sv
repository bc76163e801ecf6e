// CRC-32C (reflected polynomial 0x82F63B78) register update over one 256-bit
// beat, byte 0 in bits 7:0 first. The update is linear, so it is written as
// an XOR matrix over the state and data bits, which a constant function
// derives by running the bit-serial form symbolically.
module wbm_crc32c (
  input  logic [31:0]  crc_in,
  input  logic [255:0] data_in,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Row i (bits 288*i+287:288*i) holds the inputs of output bit i: state
  // bits 31:0, then data bits 287:32
  function automatic logic [32*288-1:0] update_matrix();
    logic [32*288-1:0] rows;
    logic [287:0]      feedback;
    for (int i = 0; i < 32; i++) begin
      rows[288*i +: 288] = 288'd1 << i;
    end
    for (int k = 0; k < 256; k++) begin
      feedback         = rows[287:0];
      feedback[32 + k] = !feedback[32 + k];
      rows             = rows >> 288;
      for (int i = 0; i < 32; i++) begin
        if (POLYNOMIAL[i]) begin
          rows[288*i +: 288] = rows[288*i +: 288] ^ feedback;
        end
      end
    end
    update_matrix = rows;
  endfunction

  localparam logic [32*288-1:0] MATRIX = update_matrix();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_out[i] = ^(MATRIX[288*i +: 288] & {data_in, crc_in});
    end
  end

endmodule
