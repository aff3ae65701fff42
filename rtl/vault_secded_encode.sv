// Hsiao (72,64) check bits for one 64-bit word.
module vault_secded_encode (
  input  logic [63:0] data,
  output logic [71:0] codeword
);

  logic [7:0] check;

  for (genvar i = 0; i < 8; i++) begin : g_check
    localparam logic [63:0] MASK = kvc_pkg::secded_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign codeword = {check, data};

endmodule
