module mac_column (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        multiply,
  input  logic        add,
  input  logic        accumulate,
  input  logic        first,
  input  logic [63:0] activation,
  input  logic [63:0] weights,
  output logic [31:0] sum
);

  logic               column_clk;
  logic signed [15:0] product [8];
  logic signed [16:0] pair [4];
  logic signed [16:0] pair_q [4];
  logic signed [18:0] total;
  logic signed [18:0] total_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (multiply | add | accumulate),
    .test_enable (scan_en),
    .gclk        (column_clk)
  );

  // products and pair sums
  always_comb begin
    for (int i = 0; i < 8; i++)
      product[i] = $signed(activation[8*i +: 8]) * $signed(weights[8*i +: 8]);
    for (int m = 0; m < 4; m++)
      pair[m] = 17'(product[2*m]) + 17'(product[2*m+1]);
  end

  always_ff @(posedge column_clk) begin
    if (multiply)
      pair_q <= pair;
  end

  // adder tree
  assign total = 19'(pair_q[0]) + 19'(pair_q[1]) + 19'(pair_q[2]) + 19'(pair_q[3]);

  always_ff @(posedge column_clk) begin
    if (add)
      total_q <= total;
  end

  // accumulator
  always_ff @(posedge column_clk) begin
    if (accumulate) begin
      if (first)
        sum <= 32'(total_q);
      else
        sum <= sum + 32'(total_q);
    end
  end

endmodule
