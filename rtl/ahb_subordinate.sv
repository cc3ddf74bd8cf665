module ahb_subordinate (
  input  logic        clk,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        xfer_start,
  output logic        xfer_write,
  output logic [9:0]  xfer_address,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        hreadyout_reg;
  logic        hresp_reg;
  logic        accept;
  logic        in_map;
  logic        legal;

  // address phase
  assign accept = ahb_hsel & ahb_hready & (ahb_htrans >= 2'b10);

  always_comb begin
    unique casez (ahb_haddr[11:2])
      10'b00_0000_0???: in_map = ahb_haddr[4:2] != 3'd7;
      10'b00_0000_10??: in_map = 1'b1;
      10'b00_0000_1100: in_map = 1'b1;
      10'b00_01??_????: in_map = 1'b1;
      10'b00_100?_????: in_map = 1'b1;
      10'b00_1010_0???: in_map = 1'b1;
      10'b1?_????_????: in_map = 1'b1;
      default:          in_map = 1'b0;
    endcase
  end

  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & in_map;

  always_ff @(posedge clk) begin
    if (accept) begin
      xfer_write   <= ahb_hwrite;
      xfer_address <= ahb_haddr[11:2];
    end
  end

  // data phase
  always_comb begin
    state_next = state;
    if (rst) begin
      // the reset ends a pending data phase at once with ERROR and an ERROR already begun as usual, then
      // leaves the subordinate idle whatever state it held before, so nothing is held past the release;
      // an address phase taken while the reset is seen is not performed and gets the ERROR pair
      unique case (state)
        FIRST, WAIT: begin
          state_next = ERROR1;
        end
        ERROR1: begin
          state_next = ERROR2;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
      if (accept & (state != ERROR1)) begin
        state_next = ERROR1;
      end
    end else begin
      unique case (state)
        IDLE, ERROR2: begin
          state_next = IDLE;
          if (accept & legal) begin
            state_next = FIRST;
          end
          if (accept & ~legal) begin
            state_next = ERROR1;
          end
        end
        ERROR1: begin
          state_next = ERROR2;
        end
        FIRST: begin
          state_next = WAIT;
        end
        WAIT: begin
          if (xfer_done & xfer_error) begin
            state_next = ERROR1;
          end
          if (xfer_done & ~xfer_error) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  assign xfer_start = state == FIRST;
  assign xfer_wdata = ahb_hwdata;

  always_ff @(posedge clk) begin
    state         <= state_next;
    hreadyout_reg <= (state_next == IDLE) | (state_next == ERROR2);
    hresp_reg     <= (state_next == ERROR1) | (state_next == ERROR2);
  end

  always_ff @(posedge clk) begin
    if (state == WAIT & xfer_done) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

  assign ahb_hreadyout = hreadyout_reg;
  assign ahb_hresp     = hresp_reg;

endmodule
