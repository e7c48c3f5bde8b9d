// Write call crossing from dclk into fclk, bank requests and the landing order of write lines.
module mcdp_subch_call_cdc
  import mcdp_pkg::*;
#(
  parameter int PLACES = 8,
  parameter int PLACE_W = $clog2(PLACES)
) (
  // DCLK SIDE
  input  logic               dclk,
  input  logic               d_rst_n,
  input  logic               push,
  input  logic               push_bank,
  input  logic [WSLOT_W-1:0] push_slot,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic [PLACE_W-1:0] push_place,
  input  logic               push_has_place,
  output logic               push_ready,

  // FCLK SIDE
  input  logic               fclk,
  input  logic               f_rst_n,
  output logic               bank_req_valid,
  output logic               bank_req_bank,
  output logic [WSLOT_W-1:0] bank_req_slot,
  output logic [TAG_W-1:0]   bank_req_tag,
  input  logic               bank_req_grant,
  input  logic               land_valid,         // a write line is in the landing input register
  input  logic [TAG_W-1:0]   land_tag,
  output logic [PLACES-1:0]  land_select    // one-hot place of the next line, 0 to drop it
);

  localparam int CALL_DEPTH = 16;
  localparam int POINTER_W = $clog2(CALL_DEPTH) + 1;
  localparam int REQUEST_W = 1 + WSLOT_W + TAG_W;
  localparam int ENTRY_W = REQUEST_W + PLACE_W + 1;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t count);
    return count ^ (count >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // FIFO WRITE
  // An entry stays until its line has landed, so the fclk side finds the landing place
  // of every line in call order.
  logic [ENTRY_W-1:0] entry [CALL_DEPTH];
  pointer_t           write_count;
  pointer_t           write_gray;
  pointer_t           land_gray;
  pointer_t           land_gray_sync;

  mcdp_sync #(.WIDTH(POINTER_W)) u_land_pointer (
    .clk (dclk),
    .d   (land_gray),
    .q   (land_gray_sync)
  );

  assign push_ready = ((write_count - from_gray(land_gray_sync)) != pointer_t'(CALL_DEPTH));

  always_ff @(posedge dclk) begin
    if (push) begin
      entry[write_count[POINTER_W-2:0]] <= {push_bank, push_slot, push_tag, push_place, push_has_place};
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count + pointer_t'(1);
      write_gray <= to_gray(write_count + pointer_t'(1));
    end
  end

  // BANK REQUEST
  // The grant arrives late in the cycle, so the entry behind the head is read into a
  // register ahead of it and the grant only picks. Grants are never in adjacent cycles,
  // so that register is never used in the cycle after a grant, when it is one entry behind.
  pointer_t             write_gray_sync;
  pointer_t             write_sync_count;
  pointer_t             request_count;
  pointer_t             request_after;
  pointer_t             land_count;
  logic                 take;
  logic                 exists_now;
  logic                 after_exists_q;
  logic [REQUEST_W-1:0] head_now;
  logic [REQUEST_W-1:0] head_after_q;

  mcdp_sync #(.WIDTH(POINTER_W)) u_write_pointer (
    .clk (fclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_sync_count = from_gray(write_gray_sync);
  assign request_after = request_count + pointer_t'(1);
  assign exists_now = (request_count != write_sync_count);
  assign head_now = entry[request_count[POINTER_W-2:0]][ENTRY_W-1:PLACE_W+1];
  assign take = bank_req_grant;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      request_count <= '0;
      bank_req_valid <= 1'b0;
      after_exists_q <= 1'b0;
    end else begin
      if (take) begin
        request_count <= request_after;
      end
      bank_req_valid <= take ? after_exists_q : exists_now;
      after_exists_q <= exists_now && (request_after != write_sync_count);
    end
  end

  // Entries are read only once the synchronized write pointer covers them.
  logic [REQUEST_W-1:0] hold_now;
  logic [REQUEST_W-1:0] hold_after;

  assign hold_now = exists_now ? head_now : {bank_req_bank, bank_req_slot, bank_req_tag};
  assign hold_after = after_exists_q ? head_after_q : {bank_req_bank, bank_req_slot, bank_req_tag};

  always_ff @(posedge fclk) begin
    if (exists_now && (request_after != write_sync_count)) begin
      head_after_q <= entry[request_after[POINTER_W-2:0]][ENTRY_W-1:PLACE_W+1];
    end
    {bank_req_bank, bank_req_slot, bank_req_tag} <= take ? hold_after : hold_now;
  end

  // LANDING ORDER
  // The place of the next line is decoded a cycle ahead, because it enables a whole line
  // of flops. Lines land in call order.
  pointer_t         land_next;
  logic [TAG_W-1:0] land_expected_tag;
  logic [PLACE_W-1:0] next_place;
  logic             next_has_place;

  assign land_next = land_count + pointer_t'(land_valid);
  assign {next_place, next_has_place} = entry[land_next[POINTER_W-2:0]][PLACE_W:0];
  assign land_expected_tag = entry[land_count[POINTER_W-2:0]][TAG_W+PLACE_W:PLACE_W+1];

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_count <= '0;
      land_gray <= '0;
    end else if (land_valid) begin
      land_count <= land_next;
      land_gray <= to_gray(land_next);
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_select <= '0;
    end else if (land_next != write_sync_count) begin
      for (int p = 0; p < PLACES; p++) begin
        land_select[p] <= next_has_place && (next_place == PLACE_W'(p));
      end
    end
  end

  // CHECKS
  always_ff @(posedge fclk) begin
    if (f_rst_n) begin
      assert (!land_valid || land_count != request_count)
        else $error("write line arrived without a granted bank request");
      assert (!land_valid || land_tag == land_expected_tag)
        else $error("write line arrived out of call order");
      assert (!bank_req_grant || bank_req_valid)
        else $error("bank grant without a bank request");
    end
  end

endmodule
