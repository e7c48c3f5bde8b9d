// AHB-Lite slave with the top registers and access to the partition registers.
module mcdp_top_ahb
  import mcdp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // AHB-LITE
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                  htrans,         // SEQ and NONSEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic [31:0]                 hrdata,
  output logic                        hresp,

  // CONFIGURATION
  output logic [PORT_COUNT-1:0]       port_enable,
  output logic [SUBCH_COUNT-1:0]      subch_enable,
  output logic [11:0]                 fold,

  // STATUS AND EVENTS
  input  logic [SUBCH_COUNT-1:0]      subch_drained,
  input  logic [SUBCH_COUNT-1:0]      subch_blocked,
  input  logic [PORT_COUNT-1:0]       port_drained,
  input  logic [PORT_COUNT-1:0]       event_illegal,
  input  logic [PORT_COUNT-1:0]       event_write_disabled,
  input  logic [PORT_COUNT-1:0]       event_read_disabled,
  input  logic                        event_cleanup,
  input  logic [SUBCH_COUNT-1:0]      event_cleanup_mask,

  // PARTITION REGISTERS
  output logic [SUBCH_COUNT-1:0]       cfg_sel,
  output logic [SUBCH_COUNT-1:0]       cfg_write,
  output logic [SUBCH_COUNT-1:0][2:0]  cfg_addr,
  output logic [SUBCH_COUNT-1:0][31:0] cfg_wdata,
  input  logic [SUBCH_COUNT-1:0][31:0] cfg_rdata,
  output logic [SUBCH_COUNT-1:0]       cfg_pending    // keeps the partition's gate open
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4450;
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_HASH = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_ERR = 10'd4;
  localparam int PART_REGS = 6;

  // A partition access loads the access registers one edge after the gate request and each
  // partition's copy of them, with cfg_sel, one edge later. The partition registers the
  // access at its pins and loads cfg_rdata at the next edge, and the word is registered
  // beside the partition an edge after that. The partition answers from an fclk copy of its
  // dclk registers, which is refreshed only while its gate is open, so the word is taken
  // into hrdata at the 20th edge after the access registers. By then the copy holds a
  // snapshot that dclk took after the address phase, with dclk at 570 MHz or more.
  localparam logic [4:0] CFG_LAST = 5'd20;

  typedef enum logic [1:0] {
    IDLE,
    TOP,
    PART,
    ERROR
  } state_t;

  // PIN REGISTERS
  // Every AHB-Lite input is registered at the pins. Only the address check that the
  // response needs is decoded in front of its two registers, because the response leaves
  // from the pin registers within the same port budget and had no room for it there. The
  // registers below that take an input are kept one edge behind (the *_r registers), and
  // their values as the protocol sees them are formed from these and the pin registers
  // after the edge. The ports therefore behave exactly as with the decode in front.
  logic        hsel_q;
  logic        hready_q;
  logic        htrans_q;
  logic [11:0] haddr_q;
  logic        hwrite_q;
  logic [2:0]  hsize_q;
  logic [31:0] hwdata_q;
  logic        is_part_in;
  logic        bad_in;
  logic        is_part_q;
  logic        bad_q;

  assign is_part_in = haddr[11:8] == 4'h1 && haddr[4:2] < 3'(PART_REGS);
  assign bad_in     = hsize != 3'b010 || haddr[1:0] != 2'b00 || !(haddr[11:2] <= INDEX_ERR || is_part_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hsel_q <= 1'b0;
    end else begin
      hsel_q <= hsel;
    end
    hready_q  <= hready;
    htrans_q  <= htrans[1];
    haddr_q   <= haddr;
    hwrite_q  <= hwrite;
    hsize_q   <= hsize;
    hwdata_q  <= hwdata;
    is_part_q <= is_part_in;
    bad_q     <= bad_in;
  end

  // ADDRESS PHASE
  logic       start;
  state_t     state_r;
  state_t     state;
  logic [9:0] index_r;
  logic [9:0] index_q;
  logic       write_r;
  logic       write_q;
  logic [4:0] wait_count_r;
  logic [4:0] wait_count;
  logic       wait_take_r;      // hrdata takes the partition's word at the next edge
  logic       wait_last_r;      // the access completes at the next edge
  logic       hreadyout_r;
  logic       hresp_r;

  assign start   = hsel_q && hready_q && htrans_q && (state_r == IDLE);

  assign index_q = start ? haddr_q[11:2] : index_r;
  assign write_q = start ? hwrite_q : write_r;

  always_ff @(posedge clk) begin
    index_r <= index_q;
    write_r <= write_q;
  end

  // TRANSFER STATE
  always_comb begin
    state      = state_r;
    hreadyout  = hreadyout_r;
    hresp      = hresp_r;
    wait_count = wait_count_r;
    case (state_r)
      IDLE: begin
        hresp = start && bad_q;
        if (start) begin
          hreadyout  = 1'b0;
          wait_count = '0;
          if (bad_q) begin
            state = ERROR;
          end else if (is_part_q) begin
            state = PART;
          end else begin
            state = TOP;
          end
        end
      end
      TOP: begin
        hreadyout = 1'b1;
        state     = IDLE;
      end
      PART: begin
        wait_count = wait_count_r + 1'b1;
        if (wait_last_r) begin
          hreadyout = 1'b1;
          state     = IDLE;
        end
      end
      default: begin
        hreadyout = 1'b1;
        state     = IDLE;
      end
    endcase
  end

  // The count is compared a cycle ahead, so that hreadyout and the gate request
  // come from one flag and not from a compare of the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_r      <= IDLE;
      hreadyout_r  <= 1'b1;
      hresp_r      <= 1'b0;
      wait_count_r <= '0;
      wait_take_r  <= 1'b0;
      wait_last_r  <= 1'b0;
    end else begin
      state_r      <= state;
      hreadyout_r  <= hreadyout;
      hresp_r      <= hresp;
      wait_count_r <= wait_count;
      wait_take_r  <= state == PART && wait_count == CFG_LAST - 5'd1;
      wait_last_r  <= wait_take_r;
    end
  end

  // READ DATA
  logic [31:0]                  top_value;
  logic [31:0]                  status_value;
  logic [31:0]                  err;
  logic [SUBCH_COUNT-1:0][31:0] part_rdata;     // registered beside each partition
  logic [31:0]                  part_word;

  // A word register takes its partition's cfg_rdata only during an access
  // to that partition and zeros otherwise, so the words are ORed here
  // without a select across the row.
  always_comb begin
    part_word = '0;
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      part_word = part_word | part_rdata[s];
    end
  end

  assign status_value = {14'd0, port_drained, subch_blocked, subch_drained};

  always_comb begin
    case (index_q)
      INDEX_ID: top_value = ID_VALUE;
      INDEX_CTRL: top_value = {16'd0, subch_enable, 6'd0, port_enable};
      INDEX_HASH: top_value = {20'd0, fold};
      INDEX_STATUS: top_value = status_value;
      default: top_value = err;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == TOP && !write_q) begin
      hrdata <= top_value;
    end else if (wait_take_r && !write_q) begin
      hrdata <= part_word;
    end
  end

  // CONFIGURATION REGISTERS
  // The write data of a top write is taken from its pin register one edge after the data
  // phase, so the write is decided from the state of that phase, held in the *_r registers.
  // The units read the registers themselves, with no path from the write data around them,
  // which keeps the pin registers' decode out of the mesh ports' request paths. A request
  // accepted from the edge after the register's update sees the new value (interface,
  // Request outcomes, CTRL written with traffic).
  logic                   top_write_r;
  logic [PORT_COUNT-1:0]  port_enable_next;
  logic [SUBCH_COUNT-1:0] subch_enable_next;
  logic [11:0]            fold_next;

  assign top_write_r = state_r == TOP && write_r;

  always_comb begin
    port_enable_next  = port_enable;
    subch_enable_next = subch_enable;
    fold_next         = fold;
    if (top_write_r && index_r == INDEX_CTRL) begin
      port_enable_next  = hwdata_q[1:0];
      subch_enable_next = hwdata_q[15:8];
    end else if (top_write_r && index_r == INDEX_HASH) begin
      fold_next = hwdata_q[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable  <= '1;
      subch_enable <= '1;
      fold         <= '1;
    end else begin
      port_enable  <= port_enable_next;
      subch_enable <= subch_enable_next;
      fold         <= fold_next;
    end
  end

  // STICKY ERRORS
  // The events are registered once so that they meet the write data's clear in step.
  logic [31:0] err_r;
  logic [31:0] err_set;
  logic [31:0] err_set_q;
  logic [31:0] err_clear;

  assign err_set = {16'd0,
                    event_cleanup ? event_cleanup_mask : 8'd0,
                    2'd0,
                    event_read_disabled,
                    event_write_disabled,
                    event_illegal};
  assign err_clear = (top_write_r && index_r == INDEX_ERR) ? hwdata_q : 32'd0;
  assign err       = (err_r & ~err_clear) | err_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_r     <= '0;
      err_set_q <= '0;
    end else begin
      err_r     <= err;
      err_set_q <= err_set;
    end
  end

  // PARTITION ACCESS
  // The access registers stand at the AHB-Lite pins. Each partition has its own copy,
  // beside it, because one register cannot reach all eight across the row in a cycle.
  // A copy loads only for an access to its partition.
  logic                         launch;
  logic                         access_write;
  logic [2:0]                   access_addr;
  logic [31:0]                  access_wdata;
  logic [SUBCH_COUNT-1:0]       access_sel;

  logic                         launch_r;
  logic [31:0]                  access_wdata_r;

  assign launch   = state == PART && wait_count == '0;
  assign launch_r = state_r == PART && wait_count_r == '0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      if (!rst_n) begin
        access_sel[s] <= 1'b0;
        cfg_sel[s]    <= 1'b0;
      end else begin
        access_sel[s] <= launch && index_q[5:3] == 3'(s);
        cfg_sel[s]    <= access_sel[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      access_write <= write_q;
      access_addr  <= index_q[2:0];
    end
  end

  // The write data comes from its pin register one edge after the launch.
  assign access_wdata = launch_r ? hwdata_q : access_wdata_r;

  always_ff @(posedge clk) begin
    access_wdata_r <= access_wdata;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      if (access_sel[s]) begin
        cfg_write[s] <= access_write;
        cfg_addr[s]  <= access_addr;
        cfg_wdata[s] <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      if (cfg_pending[s]) begin
        part_rdata[s] <= cfg_rdata[s];
      end else begin
        part_rdata[s] <= '0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      cfg_pending[s] = state == PART && index_q[5:3] == 3'(s);
    end
  end

endmodule
