module conv_array #(
  parameter int COLUMNS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic                  valid,
  input  logic                  first,
  input  logic                  last,
  input  logic [4:0]            group,
  input  logic [63:0]           activation,
  input  logic [64*COLUMNS-1:0] weights,
  output logic                  done,
  output logic [4:0]            done_group,
  output logic [32*COLUMNS-1:0] sums
);

  logic       add;
  logic       accumulate;
  logic [1:0] first_q;
  logic [2:0] last_q;
  logic [4:0] group_q [3];

  // control follows the data by one stage each
  always_ff @(posedge clk) begin
    if (rst) begin
      add <= 1'b0;
      accumulate <= 1'b0;
      last_q <= 3'd0;
    end else begin
      add <= valid;
      accumulate <= add;
      last_q <= {last_q[1:0], valid & last};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[0], first};
    group_q[0] <= group;
    group_q[1] <= group_q[0];
    group_q[2] <= group_q[1];
  end

  assign done = last_q[2];
  assign done_group = group_q[2];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    mac_column u_column (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (load),
      .multiply   (valid),
      .add        (add),
      .accumulate (accumulate),
      .first      (first_q[1]),
      .activation (activation),
      .weights    (weights[64*j +: 64]),
      .sum        (sums[32*j +: 32])
    );
  end

endmodule
