// Hsiao (72,64) check, single-bit correction and double-bit detection in two stages.
module vault_secded_decode (
  input  logic        clk,
  input  logic        load_syndrome,
  input  logic        load_result,
  input  logic [71:0] codeword,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0]  syndrome;
  logic [7:0]  syndrome_q;
  logic [63:0] data_q;
  logic [63:0] flip;
  logic        data_hit;
  logic        check_hit;

  // SYNDROME
  for (genvar i = 0; i < 8; i++) begin : g_syndrome
    localparam logic [63:0] MASK = kvc_pkg::secded_mask(i);
    assign syndrome[i] = (^(codeword[63:0] & MASK)) ^ codeword[64 + i];
  end

  always_ff @(posedge clk) begin
    if (load_syndrome) begin
      syndrome_q <= syndrome;
      data_q <= codeword[63:0];
    end
  end

  // CORRECTION
  for (genvar j = 0; j < 64; j++) begin : g_flip
    localparam logic [7:0] COLUMN = kvc_pkg::secded_column(j);
    assign flip[j] = (syndrome_q == COLUMN);
  end

  assign data_hit = |flip;
  assign check_hit = (syndrome_q != '0) && ((syndrome_q & (syndrome_q - 8'd1)) == '0);

  always_ff @(posedge clk) begin
    if (load_result) begin
      data <= data_q ^ flip;
      corrected <= data_hit || check_hit;
      uncorrectable <= (syndrome_q != '0) && !data_hit && !check_hit;
    end
  end

endmodule
