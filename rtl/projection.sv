module projection (
  input  logic         clk,
  input  logic         rst,

  input  logic [383:0] cfg_row_table,
  input  logic [15:0]  cfg_col_scale,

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
  output logic         p2_no_return,
  output logic         p2_last,
  output logic         p2_discard,
  output logic         p2_final,

  output logic [5:0]   p3_row,
  output logic [31:0]  p3_pixel
);

  logic        load;
  logic [63:0] product_rows;
  logic [31:0] p2_sum;
  logic [31:0] p2_carry;
  logic [5:0]  p2_row;
  logic [31:0] p2_pixel;

  // reduce the sixteen partial products of azimuth * col_scale to a sum and a carry row
  function automatic logic [63:0] carry_save(input logic [15:0] azimuth, input logic [15:0] scale);
    logic [31:0] rows [0:43];
    for (int i = 0; i < 16; i++) begin
      rows[i] = azimuth[i] ? ({16'd0, scale} << i) : 32'd0;
    end
    // each 3:2 step takes the three oldest rows, which keeps the tree six levels deep
    for (int k = 0; k < 14; k++) begin
      rows[16+2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      rows[17+2*k] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2])) << 1;
    end
    return {rows[43], rows[42]};
  endfunction

  assign load     = ~p2_valid | p2_advance;
  assign in_ready = load;

  // P1: row lookup and the product in carry-save form
  assign product_rows = carry_save(in_azimuth, cfg_col_scale);

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else if (load) begin
      p2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      p2_sum       <= product_rows[31:0];
      p2_carry     <= product_rows[63:32];
      p2_row       <= cfg_row_table[6*in_beam +: 6];
      p2_pixel     <= {in_tag, in_intensity, in_range};
      p2_no_return <= in_range == 16'd0;
      p2_last      <= in_last;
      p2_discard   <= in_discard;
      p2_final     <= in_final;
    end
  end

  // P2: the column
  assign p2_column = 16'((p2_sum + p2_carry) >> 16);

  // payload carried to P3 beside the ring decision
  always_ff @(posedge clk) begin
    if (p2_advance) begin
      p3_row   <= p2_row;
      p3_pixel <= p2_pixel;
    end
  end

endmodule
