// DFI PHY model of one subchannel with its memory and device error injection.
module mcdp_tb_phy
  import mcdp_ref::*;
  import mcdp_tb_env::*;
#(
  parameter int SUBCH = 0
) (
  input  logic         clock,
  input  logic         wrdata_en,
  input  logic [319:0] wrdata,
  output logic         rddata_valid,
  output logic [319:0] rddata
);

  longint edge_count = 0;
  bit delivering = 0;
  int reset_edges = 0;                  // edges since a reset was asserted
  bit settling = 0;                     // outputs may still hold their start value
  bit in_reset = 0;

  initial begin
    rddata_valid = 1'b0;
    rddata = '0;
  end

  initial begin
    forever begin
      @(posedge clock);
      edge_count++;

      // From the fourth edge of a reset, after the partition's reset register.
      // The edges are counted on past the release, because a reset of
      // minimum length can end before the third.
      in_reset = reset_age(SUBCH / 2, $realtime) >= 0;
      settling = (in_reset || reset_edges != 0) && reset_edges < DFI_RESET_EDGES;
      if (wrdata_en && !settling && in_reset) begin
        mismatch($sformatf("subchannel %0d edge %0d: dfi_wrdata_en is 1 during a reset", SUBCH, edge_count));
      end
      reset_edges = (in_reset || settling) ? reset_edges + 1 : 0;

      // Write words are checked at the edge the PHY samples them.
      board.dfi_write(SUBCH, edge_count, $realtime, wrdata_en, wrdata, settling);

      if (delivering) board.read_delivered(SUBCH, edge_count, rddata, $realtime);

      #(DRIVE_SKEW_NS);
      drive_read(edge_count + 1);
    end
  end

  // READ DATA FOR THE NEXT EDGE
  task automatic drive_read(longint next_edge);
    beats_t beats;
    line_t noise;
    delivering = board.read_word(SUBCH, next_edge, beats);
    if (delivering) begin
      rddata_valid = 1'b1;
      rddata = beats;
    end else if (stray_read_words[SUBCH] > 0 && board.read_due[SUBCH].size() == 0 && board.scheduler_queue[SUBCH].size() == 0) begin
      // The block must drop read data that no read call asked for.
      stray_read_words[SUBCH]--;
      noise = random_line();
      rddata_valid = 1'b1;
      rddata = noise[319:0];
    end else begin
      rddata_valid = 1'b0;
      noise = random_line();
      rddata = noise[319:0];
    end
  endtask

endmodule
