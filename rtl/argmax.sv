module argmax (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  cfg_class_count,
  input  logic        capture,
  input  logic [16:0] capture_seq,
  input  logic [5:0]  capture_row,
  input  logic        score_valid,
  input  logic [3:0]  score_index,
  input  logic [7:0]  score,
  output logic        label_valid,
  output logic [16:0] label_seq,
  output logic [5:0]  label_row,
  output logic [3:0]  label_value
);

  logic [16:0]       pixel_seq;
  logic [5:0]        pixel_row;
  logic signed [7:0] best;
  logic [3:0]        best_index;
  logic              take;

  // pixel of the class layer, held until its label leaves
  always_ff @(posedge clk) begin
    if (capture) begin
      pixel_seq <= capture_seq;
      pixel_row <= capture_row;
    end
  end

  // strict compare keeps the lowest index on a tie
  assign take = (5'(score_index) < cfg_class_count) & ((score_index == 4'd0) | ($signed(score) > best));

  always_ff @(posedge clk) begin
    if (score_valid & take) begin
      best <= score;
      best_index <= score_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      label_valid <= 1'b0;
    else
      label_valid <= score_valid & (score_index == 4'd15);
  end

  always_ff @(posedge clk) begin
    if (score_valid & (score_index == 4'd15)) begin
      label_seq <= pixel_seq;
      label_row <= pixel_row;
      label_value <= take ? score_index : best_index;
    end
  end

endmodule
