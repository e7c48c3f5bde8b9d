// Reed-Solomon decoder that corrects any one device of a half-line read from DFI.
module mcdp_rs_dec
  import mcdp_rs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [319:0] in_beats,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_corrected,
  output logic         out_uncorrectable,
  output logic [3:0]   out_device
);

  localparam int LATENCY = DEC_LATENCY;

  // SYNDROMES
  symbols_t symbols;
  logic [CHECK_SYMBOLS-1:0][7:0] syndrome;

  always_comb begin
    symbols = beats_to_symbols(in_beats);
    for (int i = 0; i < CHECK_SYMBOLS; i++) begin
      syndrome[i] = 8'h00;
      for (int s = 0; s < CODE_SYMBOLS; s++) begin
        syndrome[i] = syndrome[i] ^ gf_mul(symbols[s], SYNDROME_COEF[i][s]);
      end
    end
  end

  // STAGE 1 REGISTERS
  logic                          syndrome_valid;
  logic [CHECK_SYMBOLS-1:0][7:0] syndrome_q;
  logic [DATA_SYMBOLS-1:0][7:0]  data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      data_q[j] <= symbols[j];
    end
  end

  // DEVICE TESTS
  // A device explains the syndromes when the four remainders of its locator polynomial vanish.
  logic [DEVICES-1:0][DEVICE_SYMBOLS-1:0][7:0] remainder;
  logic [DEVICES-1:0] explains;
  logic               error_seen;

  always_comb begin
    for (int device = 0; device < DEVICES; device++) begin
      for (int j = 0; j < DEVICE_SYMBOLS; j++) begin
        remainder[device][j] = syndrome_q[j+DEVICE_SYMBOLS];
        for (int m = 0; m < DEVICE_SYMBOLS; m++) begin
          remainder[device][j] = remainder[device][j] ^ gf_mul(syndrome_q[j+m], LOCATOR_COEF[device][m]);
        end
      end
      explains[device] = ~|remainder[device];
    end
    error_seen = |syndrome_q;
  end

  // DEVICE CHOICE
  // Two devices can never both explain a non-zero syndrome (distance 9), so the lowest one is taken only for definiteness.
  logic [DEVICES-1:0] chosen;
  logic [3:0]         chosen_index;
  logic               found;

  always_comb begin
    chosen = '0;
    chosen_index = 4'd0;
    found = 1'b0;
    for (int device = 0; device < DEVICES; device++) begin
      if (explains[device] && error_seen && !found) begin
        chosen[device] = 1'b1;
        chosen_index = 4'(device);
        found = 1'b1;
      end
    end
  end

  // ERROR VALUES
  logic [DATA_DEVICES-1:0][DEVICE_SYMBOLS-1:0][7:0] value;
  logic [DATA_SYMBOLS-1:0][7:0] corrected_data;

  always_comb begin
    for (int device = 0; device < DATA_DEVICES; device++) begin
      for (int k = 0; k < DEVICE_SYMBOLS; k++) begin
        value[device][k] = 8'h00;
        for (int i = 0; i < DEVICE_SYMBOLS; i++) begin
          value[device][k] = value[device][k] ^ gf_mul(syndrome_q[i], VALUE_COEF[device][k][i]);
        end
        corrected_data[4*device+k] = data_q[4*device+k] ^ (value[device][k] & {8{chosen[device]}});
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_corrected <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_device <= 4'd0;
    end else begin
      out_valid <= syndrome_valid;
      out_corrected <= syndrome_valid && found;
      out_uncorrectable <= syndrome_valid && error_seen && !found;
      out_device <= syndrome_valid ? chosen_index : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= corrected_data;
  end

endmodule
