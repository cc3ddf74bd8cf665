module pixel_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [15:0] depth,
  input  logic [3:0]  refined_label,
  input  logic [3:0]  network_label,
  input  logic [5:0]  row,
  input  logic [15:0] column,
  input  logic        last,
  output logic        px_tvalid,
  input  logic        px_tready,
  output logic [63:0] px_tdata,
  output logic        px_tlast
);

  // beat bits 46:0 and the last flag, the zero bits are added at the port
  logic [47:0] beat_in;
  logic [47:0] beat_out;

  assign beat_in = {last, depth == 16'd0, column, row, network_label, refined_label, depth};

  skid_buffer #(
    .WIDTH (48)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (push_valid),
    .in_ready  (push_ready),
    .in_data   (beat_in),
    .out_valid (px_tvalid),
    .out_ready (px_tready),
    .out_data  (beat_out)
  );

  assign px_tdata = {17'd0, beat_out[46:0]};
  // the last flag is a control output, held low while no beat is offered
  assign px_tlast = px_tvalid & beat_out[47];

endmodule
