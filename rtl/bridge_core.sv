module bridge_core (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_tag,
  input  logic        req_write,
  input  logic [9:0]  req_address,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_tag,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   capture;
  logic   tag_held;
  logic   abandoned;

  sync_2ff u_sync_req (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  assign capture = (state == IDLE) & req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      access_valid <= 1'b0;
      ack          <= 1'b0;
      ack_tag      <= 1'b0;
      abandoned    <= 1'b0;
    end else begin
      access_valid <= capture;
      unique case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (capture) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (~req_sync) begin
            abandoned <= 1'b1;
          end
          // a request dropped by a fabric reset completes here without an acknowledge
          if (access_done & (abandoned | ~req_sync)) begin
            state <= IDLE;
          end else if (access_done) begin
            state   <= DONE;
            ack     <= 1'b1;
            ack_tag <= tag_held;
          end
        end
        DONE: begin
          if (~req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  // held fields are captured once the request is seen
  always_ff @(posedge clk) begin
    if (capture) begin
      tag_held       <= req_tag;
      access_write   <= req_write;
      access_address <= req_address;
      access_wdata   <= req_wdata;
    end
    if ((state == BUSY) & access_done) begin
      ack_error <= access_error;
      ack_rdata <= access_rdata;
    end
  end

endmodule
