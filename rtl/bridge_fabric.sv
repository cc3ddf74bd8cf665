module bridge_fabric (
  input  logic        clk,
  input  logic        rst,

  input  logic        xfer_start,
  input  logic        xfer_write,
  input  logic [9:0]  xfer_address,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_done,
  output logic        xfer_error,
  output logic [31:0] xfer_rdata,

  output logic        req,
  output logic        req_tag,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_tag,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_rst
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   tag_sync;
  logic   core_in_reset;
  logic   matched;

  sync_2ff u_sync_ack (
    .clk      (clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  sync_2ff u_sync_tag (
    .clk      (clk),
    .data_in  (ack_tag),
    .data_out (tag_sync)
  );

  sync_2ff u_sync_core_rst (
    .clk      (clk),
    .data_in  (core_rst),
    .data_out (core_in_reset)
  );

  // only an acknowledge with this request's tag completes it
  assign matched    = (state == REQUEST) & ack_sync & (tag_sync == req_tag);
  assign xfer_done  = ((state != IDLE) & core_in_reset) | matched;
  assign xfer_error = core_in_reset | ack_error;
  assign xfer_rdata = ack_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      req     <= 1'b0;
      req_tag <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (xfer_start) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (core_in_reset) begin
            state <= IDLE;
          end else if (~ack_sync) begin
            state   <= REQUEST;
            req     <= 1'b1;
            req_tag <= ~tag_sync;
          end
        end
        REQUEST: begin
          if (xfer_done) begin
            state <= IDLE;
            req   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          req   <= 1'b0;
        end
      endcase
    end
  end

  // fields are held from the start until the next one
  always_ff @(posedge clk) begin
    if ((state == IDLE) & xfer_start) begin
      req_write   <= xfer_write;
      req_address <= xfer_address;
      req_wdata   <= xfer_wdata;
    end
  end

endmodule
