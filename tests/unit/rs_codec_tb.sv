// Self-checking testbench of the RS(40,32) encoder and decoder against a behavioural model.
module rs_codec_tb;

  import mcdp_rs_pkg::ENC_LATENCY;
  import mcdp_rs_pkg::DEC_LATENCY;
  import mcdp_rs_pkg::POISON_BEATS;

  typedef logic [39:0][7:0] word_t;    // symbol 4 d + k of device d
  typedef logic [31:0][7:0] data_t;

  localparam int CLEAN_CASES = 1000;
  localparam int SINGLE_CASES = 40;    // random patterns per device
  localparam int SMALL_PAIR_CASES = 500;
  localparam int BUILT_MISCORRECTIONS = 20;

  // CLOCK AND DUTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         enc_in_valid = 1'b0;
  logic [255:0] enc_in_data = '0;
  logic         enc_out_valid;
  logic [319:0] enc_out_beats;

  logic         dec_in_valid = 1'b0;
  logic [319:0] dec_in_beats = '0;
  logic         dec_out_valid;
  logic [255:0] dec_out_data;
  logic         dec_out_corrected;
  logic         dec_out_uncorrectable;
  logic [3:0]   dec_out_device;

  mcdp_rs_enc u_enc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (enc_in_valid),
    .in_data   (enc_in_data),
    .out_valid (enc_out_valid),
    .out_beats (enc_out_beats)
  );

  mcdp_rs_dec u_dec (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (dec_in_valid),
    .in_beats          (dec_in_beats),
    .out_valid         (dec_out_valid),
    .out_data          (dec_out_data),
    .out_corrected     (dec_out_corrected),
    .out_uncorrectable (dec_out_uncorrectable),
    .out_device        (dec_out_device)
  );

  // REFERENCE MODEL
  // Byte j of a half-line is the coefficient of x^(39-j), check symbol r that of x^(7-r).
  class rs_model;

    logic [7:0] exp_table [0:509];
    int         log_table [0:255];
    logic [8:0][7:0] generator;

    function new();
      logic [8:0] value;
      value = 9'h001;
      for (int n = 0; n < 255; n++) begin
        exp_table[n] = value[7:0];
        exp_table[n + 255] = value[7:0];
        log_table[value[7:0]] = n;
        value = value << 1;
        if (value[8]) begin
          value = value ^ 9'h11d;
        end
      end
      generator = '0;
      generator[0] = 8'h01;
      for (int root = 0; root < 8; root++) begin
        for (int t = 8; t > 0; t--) begin
          generator[t] = generator[t-1] ^ mul(generator[t], alpha(root));
        end
        generator[0] = mul(generator[0], alpha(root));
      end
    endfunction

    function logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
      if (a == 8'h00 || b == 8'h00) begin
        return 8'h00;
      end
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    function logic [7:0] inverse(input logic [7:0] a);
      return exp_table[255 - log_table[a]];
    endfunction

    function logic [7:0] alpha(input int exponent);
      return exp_table[exponent % 255];
    endfunction

    function word_t encode(input data_t data);
      word_t word;
      logic [7:0][7:0] remainder;
      logic [7:0] feedback;
      remainder = '0;
      for (int j = 0; j < 32; j++) begin
        feedback = data[j] ^ remainder[7];
        for (int t = 7; t > 0; t--) begin
          remainder[t] = remainder[t-1] ^ mul(feedback, generator[t]);
        end
        remainder[0] = mul(feedback, generator[0]);
      end
      for (int j = 0; j < 32; j++) begin
        word[j] = data[j];
      end
      for (int r = 0; r < 8; r++) begin
        word[32 + r] = remainder[7 - r];
      end
      return word;
    endfunction

    function logic [7:0][7:0] syndromes(input word_t word);
      logic [7:0][7:0] result;
      for (int i = 0; i < 8; i++) begin
        result[i] = 8'h00;
        for (int s = 0; s < 40; s++) begin
          result[i] = mul(result[i], alpha(i)) ^ word[s];
        end
      end
      return result;
    endfunction

    function logic [3:0][7:0] solve_linear(input logic [3:0][3:0][7:0] matrix, input logic [3:0][7:0] rhs);
      logic [7:0] pivot_scale;
      logic [7:0] factor;
      logic [3:0][7:0] row_swap;
      logic [7:0] rhs_swap;
      int pivot;
      for (int column = 0; column < 4; column++) begin
        pivot = column;
        while (matrix[pivot][column] == 8'h00) begin
          pivot++;
        end
        row_swap = matrix[pivot];
        matrix[pivot] = matrix[column];
        matrix[column] = row_swap;
        rhs_swap = rhs[pivot];
        rhs[pivot] = rhs[column];
        rhs[column] = rhs_swap;
        pivot_scale = inverse(matrix[column][column]);
        for (int c = 0; c < 4; c++) begin
          matrix[column][c] = mul(matrix[column][c], pivot_scale);
        end
        rhs[column] = mul(rhs[column], pivot_scale);
        for (int row = 0; row < 4; row++) begin
          if (row != column) begin
            factor = matrix[row][column];
            for (int c = 0; c < 4; c++) begin
              matrix[row][c] = matrix[row][c] ^ mul(factor, matrix[column][c]);
            end
            rhs[row] = rhs[row] ^ mul(factor, rhs[column]);
          end
        end
      end
      return rhs;
    endfunction

    // Status 0 clean, 1 corrected, 2 uncorrectable, 3 two devices explain the word.
    function void decode(input word_t received, output int status, output int device, output word_t fixed);
      logic [7:0][7:0] syndrome;
      logic [3:0][3:0][7:0] vandermonde;
      logic [3:0][7:0] values;
      word_t trial;
      status = 0;
      device = 0;
      fixed = received;
      syndrome = syndromes(received);
      if (syndrome == '0) begin
        return;
      end
      status = 2;
      for (int d = 0; d < 10; d++) begin
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < 4; k++) begin
            vandermonde[i][k] = alpha(i * (39 - (4*d + k)));
          end
        end
        values = solve_linear(vandermonde, syndrome[3:0]);
        trial = received;
        for (int k = 0; k < 4; k++) begin
          trial[4*d + k] = trial[4*d + k] ^ values[k];
        end
        if (syndromes(trial) == '0) begin
          if (status == 1) begin
            status = 3;
          end else begin
            status = 1;
            device = d;
            fixed = trial;
          end
        end
      end
    endfunction

    function logic [319:0] to_beats(input word_t word);
      logic [319:0] beats;
      for (int beat = 0; beat < 8; beat++) begin
        for (int d = 0; d < 10; d++) begin
          beats[40*beat + 4*d +: 4] = beat[0] ? word[4*d + beat/2][7:4] : word[4*d + beat/2][3:0];
        end
      end
      return beats;
    endfunction

    function word_t from_beats(input logic [319:0] beats);
      word_t word;
      for (int beat = 0; beat < 8; beat++) begin
        for (int d = 0; d < 10; d++) begin
          if (beat[0]) begin
            word[4*d + beat/2][7:4] = beats[40*beat + 4*d +: 4];
          end else begin
            word[4*d + beat/2][3:0] = beats[40*beat + 4*d +: 4];
          end
        end
      end
      return word;
    endfunction

  endclass

  rs_model model = new();

  function automatic data_t random_data();
    data_t data;
    for (int j = 0; j < 32; j++) begin
      data[j] = 8'($urandom);
    end
    return data;
  endfunction

  function automatic logic [31:0] random_pattern();
    logic [31:0] pattern;
    pattern = $urandom;
    while (pattern == 32'h0) begin
      pattern = $urandom;
    end
    return pattern;
  endfunction

  function automatic word_t set_device(input word_t word, input int d, input logic [31:0] pattern, input bit flip);
    for (int k = 0; k < 4; k++) begin
      word[4*d + k] = flip ? word[4*d + k] ^ pattern[8*k +: 8] : pattern[8*k +: 8];
    end
    return word;
  endfunction

  // EXPECTATIONS
  typedef struct packed {
    logic [255:0] data;
    int           status;
    int           device;
  } expect_t;

  logic [319:0] encoder_expect [$];
  expect_t      decoder_expect [$];
  int failures = 0;
  int encoder_checked = 0;
  int decoder_checked = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("MISMATCH %s at %0t", message, $time);
    end
  endtask

  // One half-line into each DUT per cycle, with the reference outcome of the received word.
  task automatic send(input data_t data, input word_t received, output int status, output int device);
    expect_t expected;
    word_t fixed;
    model.decode(received, status, device, fixed);
    if (status == 3) begin
      fail("two devices explain one received word");
    end
    expected.status = status;
    expected.device = device;
    for (int j = 0; j < 32; j++) begin
      expected.data[8*j +: 8] = fixed[j];
    end
    @(negedge clk);
    enc_in_valid = 1'b1;
    enc_in_data = data;
    dec_in_valid = 1'b1;
    dec_in_beats = model.to_beats(received);
    encoder_expect.push_back(model.to_beats(model.encode(data)));
    decoder_expect.push_back(expected);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      enc_in_valid = 1'b0;
      enc_in_data = 'x;
      dec_in_valid = 1'b0;
      dec_in_beats = 'x;
    end
  endtask

  // OUTPUT CHECKS
  logic [319:0] encoder_wanted;
  expect_t      decoder_wanted;
  logic         decoder_corrected_wanted;
  logic         decoder_flag_wanted;

  always @(negedge clk) begin
    if (rst_n && $isunknown({enc_out_valid, dec_out_valid, dec_out_corrected, dec_out_uncorrectable, dec_out_device})) begin
      fail("unknown control output");
    end
    if (rst_n && enc_out_valid) begin
      if (encoder_expect.size() == 0) begin
        fail("encoder output without input");
      end else begin
        encoder_wanted = encoder_expect.pop_front();
        encoder_checked++;
        if (enc_out_beats !== encoder_wanted) begin
          fail($sformatf("encoder beats %h, expected %h", enc_out_beats, encoder_wanted));
        end
      end
    end
    if (rst_n && dec_out_valid) begin
      if (decoder_expect.size() == 0) begin
        fail("decoder output without input");
      end else begin
        decoder_wanted = decoder_expect.pop_front();
        decoder_checked++;
        decoder_corrected_wanted = (decoder_wanted.status == 1);
        decoder_flag_wanted = (decoder_wanted.status == 2);
        if (dec_out_data !== decoder_wanted.data) begin
          fail($sformatf("decoder data %h, expected %h", dec_out_data, decoder_wanted.data));
        end
        if (dec_out_corrected !== decoder_corrected_wanted || dec_out_uncorrectable !== decoder_flag_wanted) begin
          fail($sformatf("decoder flags %b%b, expected status %0d", dec_out_corrected, dec_out_uncorrectable, decoder_wanted.status));
        end
        if (decoder_corrected_wanted && dec_out_device !== 4'(decoder_wanted.device)) begin
          fail($sformatf("decoder device %0d, expected %0d", dec_out_device, decoder_wanted.device));
        end
      end
    end
  end

  // LATENCY CHECK
  int enc_in_cycle [$];
  int dec_in_cycle [$];
  int cycle = 0;
  int latency;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && enc_in_valid) begin
      enc_in_cycle.push_back(cycle);
    end
    if (rst_n && dec_in_valid) begin
      dec_in_cycle.push_back(cycle);
    end
    if (rst_n && enc_out_valid) begin
      latency = cycle - enc_in_cycle.pop_front();
      if (latency != ENC_LATENCY) begin
        fail($sformatf("encoder latency %0d", latency));
      end
    end
    if (rst_n && dec_out_valid) begin
      latency = cycle - dec_in_cycle.pop_front();
      if (latency != DEC_LATENCY) begin
        fail($sformatf("decoder latency %0d", latency));
      end
    end
  end

  // STIMULUS
  int seed = 1;
  int pair_cases = 4000;
  int status;
  int device;
  int first;
  int second;
  int symbol;
  int flagged;
  int miscorrected;
  int poison_devices;
  data_t data;
  data_t message;
  word_t codeword;
  word_t received;
  word_t poison;
  word_t unit;
  logic [7:0][31:0][7:0] check_coef;
  logic [3:0][3:0][7:0] matrix;
  logic [3:0][7:0] rhs;
  logic [3:0][7:0] solution;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pairs=%d", pair_cases));
    void'($urandom(seed));
    
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // clean words
    for (int n = 0; n < CLEAN_CASES; n++) begin
      data = random_data();
      send(data, model.encode(data), status, device);
      if (status != 0) begin
        fail("reference finds an error in a clean word");
      end
      if (n % 97 == 0) begin
        idle(n % 3);
      end
    end

    // single devices
    for (int d = 0; d < 10; d++) begin
      for (int n = 0; n < SINGLE_CASES + 4 + 2; n++) begin
        data = random_data();
        codeword = model.encode(data);
        if (n < SINGLE_CASES) begin
          received = set_device(codeword, d, random_pattern(), 1'b1);
        end else if (n < SINGLE_CASES + 4) begin
          received = set_device(codeword, d, 32'h1 << (8*(n - SINGLE_CASES) + $urandom_range(7)), 1'b1);
        end else begin
          received = set_device(codeword, d, (n == SINGLE_CASES + 4) ? 32'h0 : 32'hffff_ffff, 1'b0);
        end
        send(data, received, status, device);
        if (received != codeword && (status != 1 || device != d || model.from_beats(model.to_beats(received)) != received)) begin
          fail($sformatf("reference does not correct device %0d", d));
        end
      end
    end

    // two devices, at most four wrong symbols
    for (int n = 0; n < SMALL_PAIR_CASES; n++) begin
      data = random_data();
      received = model.encode(data);
      first = $urandom_range(9);
      second = (first + 1 + $urandom_range(8)) % 10;
      for (int side = 0; side < 2; side++) begin
        symbol = 4 * ((side == 0) ? first : second) + $urandom_range(3);
        received[symbol] ^= 8'($urandom_range(255, 1));
        if (n % 2 == 1) begin
          symbol = 4 * (symbol / 4) + (symbol % 4 + 1 + $urandom_range(2)) % 4;
          received[symbol] ^= 8'($urandom_range(255, 1));
        end
      end
      send(data, received, status, device);
      if (status == 1) begin
        fail("two devices with at most four wrong symbols corrected");
      end
    end

    // two devices, random patterns
    flagged = 0;
    miscorrected = 0;
    for (int n = 0; n < pair_cases; n++) begin
      data = random_data();
      first = $urandom_range(9);
      second = (first + 1 + $urandom_range(8)) % 10;
      received = set_device(model.encode(data), first, random_pattern(), 1'b1);
      received = set_device(received, second, random_pattern(), 1'b1);
      send(data, received, status, device);
      if (status == 2) begin
        flagged++;
      end else begin
        miscorrected++;
      end
    end
    $display("two-device errors: %0d of %0d flagged, %0d miscorrected (seed %0d)", flagged, pair_cases, miscorrected, seed);

    // built miscorrections
    // A codeword confined to data devices a, b and check device 8 is split so that devices a and 8 carry the error and b looks wrong.
    for (int j = 0; j < 32; j++) begin
      unit = model.encode(data_t'(256'h1 << (8*j)));
      for (int r = 0; r < 8; r++) begin
        check_coef[r][j] = unit[32 + r];
      end
    end
    for (int n = 0; n < BUILT_MISCORRECTIONS; n++) begin
      first = $urandom_range(7);
      second = (first + 1 + $urandom_range(6)) % 8;
      message = '0;
      for (int k = 0; k < 4; k++) begin
        message[4*first + k] = 8'($urandom_range(255, 1));
      end
      for (int r = 0; r < 4; r++) begin
        rhs[r] = 8'h00;
        for (int k = 0; k < 4; k++) begin
          matrix[r][k] = check_coef[4 + r][4*second + k];
          rhs[r] = rhs[r] ^ model.mul(check_coef[4 + r][4*first + k], message[4*first + k]);
        end
      end
      solution = model.solve_linear(matrix, rhs);
      for (int k = 0; k < 4; k++) begin
        message[4*second + k] = solution[k];
      end
      unit = model.encode(message);
      if (unit[39:36] != '0) begin
        fail("built codeword leaves device 9");
      end
      data = random_data();
      received = model.encode(data);
      for (int k = 0; k < 4; k++) begin
        received[4*first + k] = received[4*first + k] ^ unit[4*first + k];
        received[32 + k] = received[32 + k] ^ unit[32 + k];
      end
      send(data, received, status, device);
      if (status != 1 || device != second) begin
        fail($sformatf("built two-device error on %0d and 8 not taken for device %0d", first, second));
      end
    end

    // poison
    poison = model.from_beats(POISON_BEATS);
    poison_devices = 0;
    for (int d = 0; d < 10; d++) begin
      if (poison[4*d +: 4] != '0) begin
        poison_devices++;
      end
    end
    if (poison_devices < 3) begin
      fail("poison has fewer than three wrong devices");
    end
    idle(2);
    send(random_data(), poison, status, device);
    if (status != 2) begin
      fail("poison not uncorrectable");
    end
    for (int d = 0; d < 10; d++) begin
      for (int level = 0; level < 2; level++) begin
        send(random_data(), set_device(poison, d, (level == 1) ? 32'hffff_ffff : 32'h0, 1'b0), status, device);
        if (status != 2) begin
          fail($sformatf("poison with device %0d stuck at %0d not uncorrectable", d, level));
        end
      end
    end

    idle(DEC_LATENCY + ENC_LATENCY + 2);
    if (encoder_expect.size() != 0 || decoder_expect.size() != 0) begin
      fail("outputs missing");
    end
    $display("checked %0d encoder and %0d decoder outputs", encoder_checked, decoder_checked);
    if (failures != 0) begin
      $error("BENCH FAIL %0d mismatches", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
