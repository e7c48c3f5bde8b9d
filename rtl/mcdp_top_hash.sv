// Subchannel hash: an XOR fold of the line address into three bits.
module mcdp_top_hash
  import mcdp_pkg::*;
(
  input  logic [LINE_ADDR_W-1:0] addr,
  input  logic [11:0]            fold,
  output logic [2:0]             subch
);

  // Group 11 is addr[33] alone, zero extended.
  logic [35:0] padded;

  assign padded = {2'b00, addr};

  always_comb begin
    subch = '0;
    for (int g = 0; g < 12; g++) begin
      if (fold[g]) begin
        subch = subch ^ padded[3*g +: 3];
      end
    end
  end

endmodule
