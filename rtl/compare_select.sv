module compare_select (
  input  logic         clk,
  input  logic         rst,

  input  logic         d_valid,
  input  logic [1:0]   d_bank,
  input  logic [6:0]   d_word,
  input  logic         d_half,
  input  logic [31:0]  d_pixel,
  input  logic [255:0] bank_data,

  output logic         c_valid,
  output logic [1:0]   c_bank,
  output logic         write_valid,
  output logic [6:0]   write_word,
  output logic         write_half,
  output logic [63:0]  write_data,
  output logic         busy
);

  logic [6:0]  c_word;
  logic        c_half;
  logic [31:0] c_pixel;
  logic [6:0]  c_select;
  logic [6:0]  c_select_low;
  logic [6:0]  c_select_high;

  logic        result_valid;
  logic [1:0]  result_bank;
  logic [6:0]  result_word;
  logic [63:0] result_data;
  logic        history1_valid;
  logic [1:0]  history1_bank;
  logic [6:0]  history1_word;
  logic [63:0] history1_data;
  logic [63:0] history2_data;

  logic        match1;
  logic        match2;
  logic        match3;
  logic [6:0]  select;
  logic [63:0] source [0:6];
  logic [63:0] old_word;
  logic [15:0] old_depth;
  logic        win;
  logic [63:0] merged;

  // forwarding match at D against the three younger points
  assign match1 = c_valid & (c_bank == d_bank) & (c_word == d_word);
  assign match2 = result_valid & (result_bank == d_bank) & (result_word == d_word);
  assign match3 = history1_valid & (history1_bank == d_bank) & (history1_word == d_word);

  assign select[0] = match1;
  assign select[1] = ~match1 & match2;
  assign select[2] = ~match1 & ~match2 & match3;
  assign select[3] = ~match1 & ~match2 & ~match3 & (d_bank == 2'd0);
  assign select[4] = ~match1 & ~match2 & ~match3 & (d_bank == 2'd1);
  assign select[5] = ~match1 & ~match2 & ~match3 & (d_bank == 2'd2);
  assign select[6] = ~match1 & ~match2 & ~match3 & (d_bank == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_bank        <= d_bank;
    c_word        <= d_word;
    c_half        <= d_half;
    c_pixel       <= d_pixel;
    c_select      <= select;
    c_select_low  <= select & {7{~d_half}};
    c_select_high <= select & {7{d_half}};
  end

  // C stage: one-hot select, compare, half merge
  assign source[0] = result_data;
  assign source[1] = history1_data;
  assign source[2] = history2_data;
  assign source[3] = bank_data[63:0];
  assign source[4] = bank_data[127:64];
  assign source[5] = bank_data[191:128];
  assign source[6] = bank_data[255:192];

  always_comb begin
    old_word  = 64'd0;
    old_depth = 16'd0;
    for (int k = 0; k < 7; k++) begin
      old_word  = old_word | (source[k] & {64{c_select[k]}});
      old_depth = old_depth | (source[k][15:0] & {16{c_select_low[k]}}) | (source[k][47:32] & {16{c_select_high[k]}});
    end
  end

  assign win            = (old_depth == 16'd0) | (c_pixel[15:0] < old_depth);
  assign merged[31:0]   = (win & ~c_half) ? c_pixel : old_word[31:0];
  assign merged[63:32]  = (win & c_half) ? c_pixel : old_word[63:32];

  // write register and forwarding history
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid   <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      result_valid   <= c_valid;
      history1_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_bank   <= c_bank;
    result_word   <= c_word;
    result_data   <= merged;
    history1_bank <= result_bank;
    history1_word <= result_word;
    history1_data <= result_data;
    history2_data <= history1_data;
  end

  assign write_valid = c_valid & win;
  assign write_word  = c_word;
  assign write_half  = c_half;
  assign write_data  = merged;
  assign busy        = c_valid | result_valid;

endmodule
