// Reed-Solomon encoder of one half-line into its eight DFI beats.
module mcdp_rs_enc
  import mcdp_rs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [319:0] out_beats
);

  localparam int LATENCY = ENC_LATENCY;

  symbols_t symbols;

  // CHECK SYMBOLS
  always_comb begin
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      symbols[j] = in_data[8*j +: 8];
    end
    for (int r = 0; r < CHECK_SYMBOLS; r++) begin
      symbols[DATA_SYMBOLS+r] = 8'h00;
      for (int j = 0; j < DATA_SYMBOLS; j++) begin
        symbols[DATA_SYMBOLS+r] = symbols[DATA_SYMBOLS+r] ^ gf_mul(in_data[8*j +: 8], ENCODE_COEF[r][j]);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_beats <= symbols_to_beats(symbols);
  end

endmodule
