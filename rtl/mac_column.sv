module mac_column (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        multiply,
  input  logic        add,
  input  logic        accumulate,
  input  logic        first,
  input  logic [63:0] activation,
  input  logic [63:0] weights,
  output logic [31:0] sum
);

  logic               column_clk;
  logic [63:0]        activation_q;
  logic [7:0][15:0]   product;
  logic [7:0][15:0]   product_q;
  logic signed [18:0] total;
  logic signed [18:0] total_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (multiply | add | accumulate),
    .test_enable (scan_en),
    .gclk        (column_clk)
  );

  // each column keeps its own copy of the activations, so that no broadcast wire lies ahead of the multipliers
  always_ff @(posedge clk) begin
    if (load)
      activation_q <= activation;
  end

  // products alone
  always_comb begin
    for (int i = 0; i < 8; i++)
      product[i] = $signed(activation_q[8*i +: 8]) * $signed(weights[8*i +: 8]);
  end

  always_ff @(posedge column_clk) begin
    if (multiply)
      product_q <= product;
  end

  // adder tree
  always_comb begin
    total = 19'd0;
    for (int i = 0; i < 8; i++)
      total = total + 19'($signed(product_q[i]));
  end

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
