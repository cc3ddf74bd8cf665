module projection (
  input  logic         clk,
  input  logic         rst,

  input  logic [383:0] cfg_row_table,
  input  logic [15:0]  cfg_col_scale,
  input  logic [2:0]   cfg_close_dist,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [15:0]  in_azimuth,
  input  logic [15:0]  in_range,
  input  logic [7:0]   in_intensity,
  input  logic [7:0]   in_tag,
  input  logic [5:0]   in_beam,
  input  logic         in_last,
  input  logic         in_discard,
  input  logic         in_final,

  output logic         p2_valid,
  input  logic         p2_advance,
  output logic [15:0]  p2_column,
  output logic [16:0]  p2_column_late,
  output logic [5:0]   p2_row,
  output logic [31:0]  p2_pixel,
  output logic         p2_no_return,
  output logic         p2_last,
  output logic         p2_discard,
  output logic         p2_final
);

  logic        load;
  logic [5:0]  row;
  logic [15:0] product_low;
  logic [23:0] product_high;
  logic [23:0] product_high_late;
  logic [15:0] product_low_reg;
  logic [23:0] product_high_reg;
  logic [23:0] product_high_late_reg;

  assign load     = ~p2_valid | p2_advance;
  assign in_ready = load;

  // P1: row lookup and the two 8x16 halves of the column product
  assign row               = cfg_row_table[6*in_beam +: 6];
  assign product_low       = 16'((in_azimuth[7:0] * cfg_col_scale) >> 8);
  assign product_high      = in_azimuth[15:8] * cfg_col_scale;
  assign product_high_late = product_high + {13'd0, cfg_close_dist - 3'd1, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else if (load) begin
      p2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      product_low_reg       <= product_low;
      product_high_reg      <= product_high;
      product_high_late_reg <= product_high_late;
      p2_row                <= row;
      p2_pixel              <= {in_tag, in_intensity, in_range};
      p2_no_return          <= in_range == 16'd0;
      p2_last               <= in_last;
      p2_discard            <= in_discard;
      p2_final              <= in_final;
    end
  end

  // P2: the column and the column plus close_dist - 1
  assign p2_column      = 16'((product_high_reg + {8'd0, product_low_reg}) >> 8);
  assign p2_column_late = 17'(({1'b0, product_high_late_reg} + {9'd0, product_low_reg}) >> 8);

endmodule
