// Transaction-level reference model of the subchannel splitter.
package mcdp_ref;

  // SIZES
  localparam int SUBCH_COUNT = 8;
  localparam int PORT_COUNT = 2;
  localparam int TAG_COUNT = 64;
  localparam int DEVICE_COUNT = 10;
  localparam int DATA_DEVICES = 8;
  localparam int SYMBOLS_PER_DEVICE = 4;
  localparam int CHECK_COUNT = 8;

  typedef bit [511:0] line_t;
  typedef bit [255:0] half_t;
  typedef bit [319:0] beats_t;
  typedef bit [7:0] symbol_t;
  typedef bit [33:0] address_t;

  // REQUEST OUTCOMES
  localparam int KIND_NORMAL = 0;     // goes to its subchannel
  localparam int KIND_ILLEGAL = 1;    // sector 00
  localparam int KIND_DISABLED = 2;   // subchannel disabled at acceptance
  localparam int KIND_EITHER = 3;     // accepted while its subchannel was being disabled or enabled

  typedef struct packed {
    half_t data;
    bit corrected;
    bit uncorrectable;
    bit [3:0] device;
  } decode_t;

  // MISMATCH LOG
  int mismatch_count = 0;
  int mismatch_limit = 12;

  function automatic void mismatch(string text);
    mismatch_count++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same stimulus in every simulator.
  class RandomSource;
    bit [63:0] state;

    function new();
      state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function line_t line();
      line_t value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = next();
      return value;
    endfunction
  endclass

  RandomSource random_source;

  function automatic RandomSource randoms();
    if (random_source == null) random_source = new();
    return random_source;
  endfunction

  function automatic void random_seed(int seed);
    randoms().seed(seed);
  endfunction

  function automatic bit [63:0] random64();
    return randoms().next();
  endfunction

  function automatic int random_below(int limit);
    return int'(randoms().next() % 64'(limit));
  endfunction

  function automatic line_t random_line();
    return randoms().line();
  endfunction

  function automatic address_t random_address();
    return address_t'(randoms().next());
  endfunction

  // HASH
  function automatic int subchannel_of(address_t address, bit [11:0] fold);
    bit [2:0] result = 3'b000;
    for (int group = 0; group < 12; group++) begin
      if (fold[group]) begin
        if (group == 11) result ^= {2'b00, address[33]};
        else result ^= address[3*group +: 3];
      end
    end
    return int'(result);
  endfunction

  // An address that the fold sends to the wanted subchannel.
  function automatic address_t address_for(int subchannel, bit [11:0] fold);
    address_t address;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      address = random_address();
      if (subchannel_of(address, fold) == subchannel) return address;
    end
    mismatch($sformatf("no address found for subchannel %0d with fold %03h", subchannel, fold));
    return address;
  endfunction

  // SECTORS
  function automatic int half_count(bit [1:0] sector);
    return int'(sector[0]) + int'(sector[1]);
  endfunction

  function automatic int first_half(bit [1:0] sector);
    return sector[0] ? 0 : 1;
  endfunction

  function automatic line_t keep_halves(line_t line, bit [1:0] sector);
    line_t result = line;
    if (!sector[0]) result[255:0] = '0;
    if (!sector[1]) result[511:256] = '0;
    return result;
  endfunction

  // CODEWORD MAP
  // Polynomial exponent of symbol k of device d. Data byte j is symbol j%4
  // of device j/4 and sits at x^(39-j). Check symbol m (devices 8 and 9)
  // is the coefficient of x^(7-m). This is the only place that fixes the
  // codeword position order.
  function automatic int symbol_exponent(int device, int symbol);
    if (device < DATA_DEVICES) return 39 - (SYMBOLS_PER_DEVICE * device + symbol);
    return 7 - (SYMBOLS_PER_DEVICE * (device - DATA_DEVICES) + symbol);
  endfunction

  // Symbol k of device d: low nibble in beat 2k, high nibble in beat 2k+1.
  function automatic symbol_t beat_symbol(beats_t beats, int device, int symbol);
    return {beats[40*(2*symbol + 1) + 4*device +: 4], beats[40*(2*symbol) + 4*device +: 4]};
  endfunction

  function automatic beats_t put_symbol(beats_t beats, int device, int symbol, symbol_t value);
    beats_t result = beats;
    result[40*(2*symbol) + 4*device +: 4] = value[3:0];
    result[40*(2*symbol + 1) + 4*device +: 4] = value[7:4];
    return result;
  endfunction

  function automatic half_t data_of(beats_t beats);
    half_t data;
    for (int index = 0; index < 32; index++) data[8*index +: 8] = beat_symbol(beats, index / 4, index % 4);
    return data;
  endfunction

  // REED-SOLOMON CODEC
  // RS(40,32) over GF(2^8) with x^8+x^4+x^3+x^2+1 and roots alpha^0..alpha^7.
  // Loop bounds are members so that the loops stay loops.
  class Codec;
    symbol_t field_exp [512];
    int field_log [256];
    symbol_t power [CHECK_COUNT][DEVICE_COUNT][SYMBOLS_PER_DEVICE];   // alpha^(root * exponent)
    int devices;
    int symbols;
    int roots;
    int data_bytes;

    function new();
      int value = 1;
      devices = DEVICE_COUNT;
      symbols = SYMBOLS_PER_DEVICE;
      roots = CHECK_COUNT;
      data_bytes = 32;
      for (int exponent = 0; exponent < 255; exponent++) begin
        field_exp[exponent] = symbol_t'(value);
        field_exp[exponent + 255] = symbol_t'(value);
        field_log[value] = exponent;
        value = value << 1;
        if (value >= 256) value ^= 'h11D;
      end
      field_exp[510] = field_exp[0];
      field_exp[511] = field_exp[1];
      field_log[0] = 0;
      for (int root = 0; root < roots; root++) begin
        for (int device = 0; device < devices; device++) begin
          for (int symbol = 0; symbol < symbols; symbol++) begin
            power[root][device][symbol] = field_exp[(root * symbol_exponent(device, symbol)) % 255];
          end
        end
      end
    endfunction

    function symbol_t multiply(symbol_t a, symbol_t b);
      if (a == 0 || b == 0) return 8'h00;
      return field_exp[field_log[a] + field_log[b]];
    endfunction

    function symbol_t inverse(symbol_t a);
      return field_exp[(255 - field_log[a]) % 255];
    endfunction

    // Solves matrix * values = rhs for a size up to 8; 0 when singular.
    function bit solve_linear(int size, ref symbol_t matrix [8][8], ref symbol_t rhs [8], ref symbol_t values [8]);
      symbol_t pivot_inverse;
      symbol_t factor;
      symbol_t swap;
      int pivot_row;
      for (int column = 0; column < size; column++) begin
        pivot_row = -1;
        for (int row = column; row < size; row++) begin
          if (pivot_row < 0 && matrix[row][column] != 0) pivot_row = row;
        end
        if (pivot_row < 0) return 0;

        if (pivot_row != column) begin
          for (int k = 0; k < size; k++) begin
            swap = matrix[column][k];
            matrix[column][k] = matrix[pivot_row][k];
            matrix[pivot_row][k] = swap;
          end
          swap = rhs[column];
          rhs[column] = rhs[pivot_row];
          rhs[pivot_row] = swap;
        end

        pivot_inverse = inverse(matrix[column][column]);
        for (int k = 0; k < size; k++) matrix[column][k] = multiply(matrix[column][k], pivot_inverse);
        rhs[column] = multiply(rhs[column], pivot_inverse);

        for (int row = 0; row < size; row++) begin
          if (row != column && matrix[row][column] != 0) begin
            factor = matrix[row][column];
            for (int k = 0; k < size; k++) matrix[row][k] ^= multiply(factor, matrix[column][k]);
            rhs[row] ^= multiply(factor, rhs[column]);
          end
        end
      end
      for (int k = 0; k < size; k++) values[k] = rhs[k];
      return 1;
    endfunction

    function void unpack(beats_t beats, ref symbol_t word [DEVICE_COUNT][SYMBOLS_PER_DEVICE]);
      for (int device = 0; device < devices; device++) begin
        for (int symbol = 0; symbol < symbols; symbol++) word[device][symbol] = beat_symbol(beats, device, symbol);
      end
    endfunction

    function beats_t pack(ref symbol_t word [DEVICE_COUNT][SYMBOLS_PER_DEVICE]);
      beats_t beats = '0;
      for (int device = 0; device < devices; device++) begin
        for (int symbol = 0; symbol < symbols; symbol++) beats = put_symbol(beats, device, symbol, word[device][symbol]);
      end
      return beats;
    endfunction

    function void syndromes(ref symbol_t word [DEVICE_COUNT][SYMBOLS_PER_DEVICE], ref symbol_t result [8]);
      for (int root = 0; root < roots; root++) begin
        result[root] = 8'h00;
        for (int device = 0; device < devices; device++) begin
          for (int symbol = 0; symbol < symbols; symbol++) begin
            result[root] ^= multiply(word[device][symbol], power[root][device][symbol]);
          end
        end
      end
    endfunction

    // Solves for the eight check symbols that clear every syndrome, so any
    // position order given by symbol_exponent works unchanged.
    function beats_t encode(half_t data);
      symbol_t word [DEVICE_COUNT][SYMBOLS_PER_DEVICE];
      symbol_t partial [8];
      symbol_t matrix [8][8];
      symbol_t checks [8];

      for (int device = 0; device < devices; device++) begin
        for (int symbol = 0; symbol < symbols; symbol++) word[device][symbol] = 8'h00;
      end
      for (int index = 0; index < data_bytes; index++) word[index / 4][index % 4] = data[8*index +: 8];
      syndromes(word, partial);

      for (int root = 0; root < roots; root++) begin
        for (int check = 0; check < roots; check++) begin
          matrix[root][check] = power[root][DATA_DEVICES + check / 4][check % 4];
        end
      end
      if (!solve_linear(roots, matrix, partial, checks)) mismatch("reference encoder: check positions give a singular system");
      for (int check = 0; check < roots; check++) word[DATA_DEVICES + check / 4][check % 4] = checks[check];
      return pack(word);
    endfunction

    // Single device correction: for each device the four error values come
    // from syndromes 0..3 and must also explain syndromes 4..7.
    function decode_t decode(beats_t beats);
      decode_t result;
      symbol_t word [DEVICE_COUNT][SYMBOLS_PER_DEVICE];
      symbol_t syndrome [8];
      symbol_t matrix [8][8];
      symbol_t rhs [8];
      symbol_t values [8];
      symbol_t check;
      bit any_syndrome;
      bit consistent;
      int found_device;
      int found_count;
      symbol_t found_values [8];

      unpack(beats, word);
      result.data = data_of(beats);
      result.corrected = 0;
      result.uncorrectable = 0;
      result.device = 4'd0;

      syndromes(word, syndrome);
      any_syndrome = 0;
      for (int root = 0; root < roots; root++) if (syndrome[root] != 0) any_syndrome = 1;
      if (!any_syndrome) return result;

      found_device = -1;
      found_count = 0;
      for (int device = 0; device < devices; device++) begin
        for (int root = 0; root < 4; root++) begin
          for (int symbol = 0; symbol < 4; symbol++) matrix[root][symbol] = power[root][device][symbol];
          rhs[root] = syndrome[root];
        end
        if (solve_linear(4, matrix, rhs, values)) begin
          consistent = 1;
          for (int root = 4; root < roots; root++) begin
            check = 8'h00;
            for (int symbol = 0; symbol < 4; symbol++) check ^= multiply(values[symbol], power[root][device][symbol]);
            if (check != syndrome[root]) consistent = 0;
          end
          if (consistent) begin
            found_count++;
            found_device = device;
            for (int symbol = 0; symbol < 4; symbol++) found_values[symbol] = values[symbol];
          end
        end
      end

      if (found_count == 1) begin
        for (int symbol = 0; symbol < 4; symbol++) word[found_device][symbol] ^= found_values[symbol];
        result.data = data_of(pack(word));
        result.corrected = 1;
        result.device = 4'(found_device);
      end else begin
        result.uncorrectable = 1;
      end
      return result;
    endfunction
  endclass

  Codec codec_instance;

  function automatic Codec codec();
    if (codec_instance == null) codec_instance = new();
    return codec_instance;
  endfunction

  function automatic beats_t rs_encode(half_t data);
    return codec().encode(data);
  endfunction

  function automatic decode_t rs_decode(beats_t beats);
    return codec().decode(beats);
  endfunction

  // DEVICE ERRORS
  function automatic beats_t device_mask(int device);
    beats_t mask = '0;
    for (int beat = 0; beat < 8; beat++) mask[40*beat + 4*device +: 4] = 4'hF;
    return mask;
  endfunction

  function automatic beats_t stuck_device(beats_t beats, int device, bit value);
    beats_t mask = device_mask(device);
    return value ? (beats | mask) : (beats & ~mask);
  endfunction

  // A poison word must stay uncorrectable with any one device stuck at 0 or 1.
  function automatic bit poison_robust(beats_t poison);
    decode_t outcome;
    outcome = rs_decode(poison);
    if (!outcome.uncorrectable) return 0;
    for (int device = 0; device < DEVICE_COUNT; device++) begin
      for (int value = 0; value < 2; value++) begin
        outcome = rs_decode(stuck_device(poison, device, value[0]));
        if (!outcome.uncorrectable) return 0;
      end
    end
    return 1;
  endfunction

  // Devices whose nibbles differ between two half-lines.
  function automatic bit [9:0] devices_differing(beats_t a, beats_t b);
    bit [9:0] result = '0;
    beats_t difference = a ^ b;
    for (int device = 0; device < DEVICE_COUNT; device++) begin
      if ((difference & device_mask(device)) != 0) result[device] = 1;
    end
    return result;
  endfunction

  // TRANSACTION
  class Request;
    int serial;
    int port;
    bit write;
    bit [7:0] id;
    address_t address;
    bit [1:0] sector;
    line_t data;
    int subchannel;
    int kind;
    realtime accepted_at;
    bit lost_allowed;           // a reset may have lost it
    bit dead;                   // its partition was reset after allocation

    bit noticed;
    int tag;
    realtime noticed_at;
    longint notice_edge;
    bit called;
    longint call_edge;
    int halves_done;
    bit done;
    realtime done_at;
    bit without_permit;         // read called while rd_permit was 0
    int epoch;                  // write notices of its line before its notice

    int halves_read;
    line_t read_data;
    bit read_error;
    bit poisoned;
    int poisoned_halves;

    bit has_expected;           // a test names the data the spec gives
    line_t expected_data;
    bit responded;

    function new();
      serial = 0;
      port = 0;
      write = 0;
      id = 8'd0;
      address = '0;
      sector = 2'b11;
      data = '0;
      subchannel = 0;
      kind = KIND_NORMAL;
      accepted_at = 0;
      lost_allowed = 0;
      dead = 0;
      noticed = 0;
      tag = -1;
      noticed_at = 0;
      notice_edge = 0;
      called = 0;
      call_edge = 0;
      halves_done = 0;
      done = 0;
      done_at = 0;
      without_permit = 0;
      halves_read = 0;
      read_data = '0;
      read_error = 0;
      poisoned = 0;
      poisoned_halves = 0;
      has_expected = 0;
      expected_data = '0;
      responded = 0;
    endfunction

    function string describe();
      return $sformatf("%s #%0d port %0d id %02h line %09h sector %02b subchannel %0d",
                       write ? "write" : "read", serial, port, id, address, sector, subchannel);
    endfunction
  endclass

  // ORDER BETWEEN TWO REQUESTS OF ONE SUBCHANNEL
  localparam int ORDER_FIRST_OLDER = 1;
  localparam int ORDER_SECOND_OLDER = 2;

  // Acceptance order, port 0 first within a cycle
  function automatic int allocation_order(Request first, Request second);
    if (first.port == second.port) return (first.serial < second.serial) ? ORDER_FIRST_OLDER : ORDER_SECOND_OLDER;
    if (first.accepted_at == second.accepted_at) return (first.port == 0) ? ORDER_FIRST_OLDER : ORDER_SECOND_OLDER;
    return (first.accepted_at < second.accepted_at) ? ORDER_FIRST_OLDER : ORDER_SECOND_OLDER;
  endfunction

  // TRACKER MODEL
  // Allocation order, tags and the same-line holds of one subchannel, as
  // far as the notices and the DFI show them.
  class TrackerModel;
    int subchannel;
    Request waiting [$];        // accepted, not yet noticed
    Request pending [$];        // accepted, not yet released on DFI
    Request tags [TAG_COUNT];
    int notices;
    int write_notices [address_t];

    function new(int index);
      subchannel = index;
      notices = 0;
      for (int tag = 0; tag < TAG_COUNT; tag++) tags[tag] = null;
    endfunction

    function void add(Request request);
      waiting.push_back(request);
      pending.push_back(request);
    endfunction

    function void retire(Request request);
      for (int index = 0; index < pending.size(); index++) begin
        if (pending[index] == request) begin
          pending.delete(index);
          break;
        end
      end
      for (int index = 0; index < waiting.size(); index++) begin
        if (waiting[index] == request) begin
          waiting.delete(index);
          break;
        end
      end
    endfunction

    // The oldest waiting request of that port that the notice describes.
    function Request notice(int tag, bit write, address_t address, bit [1:0] sector, bit bank, longint at_edge, realtime now, bit in_reset);
      Request found = null;
      Request previous;
      Request other;
      int order;

      notices++;
      foreach (waiting[index]) begin
        if (found == null && waiting[index].port == int'(bank) && waiting[index].write == write &&
            waiting[index].address == address && waiting[index].sector == sector) begin
          found = waiting[index];
        end
      end
      if (found == null && in_reset) return null;
      if (found == null) begin
        mismatch($sformatf("subchannel %0d edge %0d: notice of tag %0d (%s line %09h sector %02b bank %0d) matches no accepted request",
                           subchannel, at_edge, tag, write ? "write" : "read", address, sector, bank));
        return null;
      end

      // Nested, since the simulator may evaluate both sides of a logical and.
      previous = tags[tag];
      if (previous != null) begin
        if (!previous.dead && !previous.done) begin
          mismatch($sformatf("subchannel %0d edge %0d: tag %0d noticed again while it still holds %s",
                             subchannel, at_edge, tag, previous.describe()));
        end
      end

      // Same-line holds
      foreach (pending[index]) begin
        other = pending[index];
        if (other != found && other.address == address && (other.write || write) && !other.dead) begin
          order = allocation_order(other, found);
          if (other.noticed && !other.done) begin
            mismatch($sformatf("subchannel %0d edge %0d: %s noticed while %s to the same line is still pending",
                               subchannel, at_edge, found.describe(), other.describe()));
          end else if (!other.noticed && order == ORDER_FIRST_OLDER && !other.lost_allowed && other.kind == KIND_NORMAL) begin
            mismatch($sformatf("subchannel %0d edge %0d: %s noticed ahead of the older %s to the same line",
                               subchannel, at_edge, found.describe(), other.describe()));
          end
        end
      end

      if (!write_notices.exists(address)) write_notices[address] = 0;
      if (write) write_notices[address]++;

      found.noticed = 1;
      found.epoch = write_notices[address];
      found.tag = tag;
      found.noticed_at = now;
      found.notice_edge = at_edge;
      if (found.kind == KIND_EITHER) found.kind = KIND_NORMAL;
      tags[tag] = found;
      foreach (waiting[index]) begin
        if (waiting[index] == found) begin
          waiting.delete(index);
          break;
        end
      end
      return found;
    endfunction

    // Reads of one line noticed with no write notice of it between them read the same data.
    function int epoch_of(Request request);
      if (request.noticed) return request.epoch;
      return write_notices.exists(request.address) ? write_notices[request.address] : 0;
    endfunction

    // A reset of the partition: every allocation is gone.
    function void partition_reset();
      foreach (pending[index]) begin
        pending[index].lost_allowed = 1;
        if (pending[index].noticed) pending[index].dead = 1;
      end
      foreach (waiting[index]) waiting[index].lost_allowed = 1;
      for (int tag = 0; tag < TAG_COUNT; tag++) tags[tag] = null;
    endfunction

    function int outstanding();
      int count = 0;
      foreach (pending[index]) begin
        if (!pending[index].dead && !pending[index].lost_allowed && pending[index].kind == KIND_NORMAL) count++;
      end
      return count;
    endfunction
  endclass

  // RESPONSE ORDER
  // Reads of one port, in acceptance order for each ID.
  class ResponseOrder;
    int port;
    Request by_id [256][$];

    function new(int index);
      port = index;
    endfunction

    function void add(Request request);
      by_id[request.id].push_back(request);
    endfunction

    function Request take(bit [7:0] id);
      if (by_id[id].size() == 0) return null;
      return by_id[id].pop_front();
    endfunction

    function int outstanding();
      int count = 0;
      for (int id = 0; id < 256; id++) count += by_id[id].size();
      return count;
    endfunction

    function void clear();
      for (int id = 0; id < 256; id++) by_id[id].delete();
    endfunction
  endclass

endpackage
