// Galois field arithmetic, code tables and constants of the RS(40,32) half-line code.
package mcdp_rs_pkg;

  // SIZES
  localparam int DATA_SYMBOLS = 32;
  localparam int CHECK_SYMBOLS = 8;
  localparam int CODE_SYMBOLS = 40;
  localparam int DEVICES = 10;
  localparam int DATA_DEVICES = 8;
  localparam int DEVICE_SYMBOLS = 4;
  localparam int BEAT_W = 40;
  localparam int DEVICE_W = 4;

  // LATENCIES
  localparam int ENC_LATENCY = 1;
  localparam int DEC_LATENCY = 2;

  // POISON
  // Symbol 0 of devices 0, 4, 8 and 9 holds 0xA5 over the all-zero codeword.
  localparam logic [319:0] POISON_BEATS = 320'haa000a000a5500050005;

  // FIELD
  localparam logic [7:0] FIELD_POLY = 8'h1d;  // x^8+x^4+x^3+x^2+1 without x^8

  typedef logic [CODE_SYMBOLS-1:0][7:0] symbols_t;
  typedef logic [CHECK_SYMBOLS-1:0][DATA_SYMBOLS-1:0][7:0] encode_table_t;
  typedef logic [CHECK_SYMBOLS-1:0][CODE_SYMBOLS-1:0][7:0] syndrome_table_t;
  typedef logic [DEVICES-1:0][DEVICE_SYMBOLS-1:0][7:0] locator_table_t;
  typedef logic [DATA_DEVICES-1:0][DEVICE_SYMBOLS-1:0][DEVICE_SYMBOLS-1:0][7:0] value_table_t;

  function automatic logic [7:0] gf_times_x(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? FIELD_POLY : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = b;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ (shifted & {8{a[bit_index]}});
      shifted = gf_times_x(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      power = gf_times_x(power);
    end
    return power;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] power;
    power = 8'h01;
    for (int step = 0; step < 254; step++) begin
      power = gf_mul(power, a);
    end
    return power;
  endfunction

  // CODEWORD POSITIONS
  // Symbol s = 4 d + k sits at x^(39-s), so data byte 0 leads and check symbol 7 is x^0.
  function automatic int symbol_position(input int symbol);
    return CODE_SYMBOLS - 1 - symbol;
  endfunction

  // BEAT MAP
  function automatic symbols_t beats_to_symbols(input logic [319:0] beats);
    symbols_t symbols;
    for (int device = 0; device < DEVICES; device++) begin
      for (int k = 0; k < DEVICE_SYMBOLS; k++) begin
        symbols[4*device+k][3:0] = beats[BEAT_W*(2*k)+DEVICE_W*device +: DEVICE_W];
        symbols[4*device+k][7:4] = beats[BEAT_W*(2*k+1)+DEVICE_W*device +: DEVICE_W];
      end
    end
    return symbols;
  endfunction

  function automatic logic [319:0] symbols_to_beats(input symbols_t symbols);
    logic [319:0] beats;
    for (int device = 0; device < DEVICES; device++) begin
      for (int k = 0; k < DEVICE_SYMBOLS; k++) begin
        beats[BEAT_W*(2*k)+DEVICE_W*device +: DEVICE_W] = symbols[4*device+k][3:0];
        beats[BEAT_W*(2*k+1)+DEVICE_W*device +: DEVICE_W] = symbols[4*device+k][7:4];
      end
    end
    return beats;
  endfunction

  // ENCODER TABLE
  // Check r is the coefficient of x^(7-r) in the remainder of the data polynomial by g(x).
  function automatic encode_table_t encode_table();
    encode_table_t table_out;
    logic [8:0][7:0] generator;
    logic [7:0][7:0] remainder;
    logic [7:0] feedback;
    generator = '0;
    generator[0] = 8'h01;
    for (int root = 0; root < CHECK_SYMBOLS; root++) begin
      for (int t = CHECK_SYMBOLS; t > 0; t--) begin
        generator[t] = generator[t-1] ^ gf_mul(generator[t], gf_alpha_power(root));
      end
      generator[0] = gf_mul(generator[0], gf_alpha_power(root));
    end
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      remainder = '0;
      for (int step = 0; step < DATA_SYMBOLS; step++) begin
        feedback = remainder[7] ^ ((step == j) ? 8'h01 : 8'h00);
        for (int t = CHECK_SYMBOLS - 1; t > 0; t--) begin
          remainder[t] = remainder[t-1] ^ gf_mul(feedback, generator[t]);
        end
        remainder[0] = gf_mul(feedback, generator[0]);
      end
      for (int r = 0; r < CHECK_SYMBOLS; r++) begin
        table_out[r][j] = remainder[CHECK_SYMBOLS-1-r];
      end
    end
    return table_out;
  endfunction

  // SYNDROME TABLE
  function automatic syndrome_table_t syndrome_table();
    syndrome_table_t table_out;
    for (int i = 0; i < CHECK_SYMBOLS; i++) begin
      for (int s = 0; s < CODE_SYMBOLS; s++) begin
        table_out[i][s] = gf_alpha_power(i * symbol_position(s));
      end
    end
    return table_out;
  endfunction

  // LOCATOR TABLE
  // Coefficients 0 to 3 of the monic product of (x - X) over the device's four locators X.
  function automatic locator_table_t locator_table();
    locator_table_t table_out;
    logic [4:0][7:0] product;
    logic [7:0] locator;
    for (int device = 0; device < DEVICES; device++) begin
      product = '0;
      product[0] = 8'h01;
      for (int k = 0; k < DEVICE_SYMBOLS; k++) begin
        locator = gf_alpha_power(symbol_position(4*device+k));
        for (int t = DEVICE_SYMBOLS; t > 0; t--) begin
          product[t] = product[t-1] ^ gf_mul(product[t], locator);
        end
        product[0] = gf_mul(product[0], locator);
      end
      for (int t = 0; t < DEVICE_SYMBOLS; t++) begin
        table_out[device][t] = product[t];
      end
    end
    return table_out;
  endfunction

  // VALUE TABLE
  // Entry [d][k][i] weighs syndrome i in the error value of symbol k (Lagrange basis of the locators).
  function automatic value_table_t value_table();
    value_table_t table_out;
    logic [3:0][7:0] locators;
    logic [3:0][7:0] basis;
    logic [7:0] denominator;
    logic [7:0] scale;
    for (int device = 0; device < DATA_DEVICES; device++) begin
      for (int k = 0; k < DEVICE_SYMBOLS; k++) begin
        locators[k] = gf_alpha_power(symbol_position(4*device+k));
      end
      for (int k = 0; k < DEVICE_SYMBOLS; k++) begin
        basis = '0;
        basis[0] = 8'h01;
        denominator = 8'h01;
        for (int m = 0; m < DEVICE_SYMBOLS; m++) begin
          if (m != k) begin
            for (int t = DEVICE_SYMBOLS - 1; t > 0; t--) begin
              basis[t] = basis[t-1] ^ gf_mul(basis[t], locators[m]);
            end
            basis[0] = gf_mul(basis[0], locators[m]);
            denominator = gf_mul(denominator, locators[k] ^ locators[m]);
          end
        end
        scale = gf_inverse(denominator);
        for (int i = 0; i < DEVICE_SYMBOLS; i++) begin
          table_out[device][k][i] = gf_mul(basis[i], scale);
        end
      end
    end
    return table_out;
  endfunction

  localparam encode_table_t ENCODE_COEF = encode_table();
  localparam syndrome_table_t SYNDROME_COEF = syndrome_table();
  localparam locator_table_t LOCATOR_COEF = locator_table();
  localparam value_table_t VALUE_COEF = value_table();

endpackage
