module feature_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         step_start,
  input  logic [3:0]   target_slot,
  input  logic [5:0]   target_row,
  input  logic         target_first,
  input  logic         target_last,
  input  logic         target_active,
  input  logic         target_closed,
  output logic         window_ready,
  output logic [3:0]   read_request,
  output logic [27:0]  read_word,
  input  logic [3:0]   read_grant,
  input  logic [255:0] read_data,
  input  logic         select_valid,
  input  logic [3:0]   select_tap,
  output logic [63:0]  features
);

  logic [63:0] word_low [3];
  logic [63:0] word_high [3];
  logic [63:0] word_next [3];
  logic [2:0]  need;
  logic [2:0]  request;
  logic [2:0]  granted;
  logic [2:0]  arrived;
  logic [2:0]  in_flight [3];
  logic [3:0]  column [3];
  logic [4:0]  word_index;
  logic        read_row;
  logic        shift;
  logic        odd_row;
  logic        window_clk;
  logic [31:0] pixel;

  // one ring word holds two rows, so a new word is needed on row 0 and on odd rows
  assign read_row = (target_row == 6'd0) | (target_row[0] & (target_row != 6'd63));
  assign word_index = (target_row == 6'd0) ? 5'd0 : target_row[5:1] + 5'd1;
  assign need[0] = target_active & read_row & ~target_first;
  assign need[1] = target_active & read_row;
  assign need[2] = target_active & read_row & ~target_last;
  // a read granted for a target that is no longer needed must land before the window moves on
  assign window_ready = &(~need | arrived) & ~|{in_flight[0], in_flight[1], in_flight[2]};

  // columns q-1, q and q+1 sit in three different banks
  always_comb begin
    read_request = 4'd0;
    read_word = 28'd0;
    for (int j = 0; j < 3; j++) begin
      column[j] = target_slot + 4'(j) - 4'd1;
      request[j] = need[j] & target_closed & ~granted[j];
      if (request[j]) begin
        read_request[column[j][1:0]] = 1'b1;
        for (int b = 0; b < 4; b++)
          if (column[j][1:0] == 2'(b))
            read_word[7*b +: 7] = {column[j][3:2], word_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | step_start) begin
      granted <= 3'd0;
      arrived <= 3'd0;
      for (int j = 0; j < 3; j++)
        in_flight[j] <= 3'd0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        if (request[j] & read_grant[column[j][1:0]])
          granted[j] <= 1'b1;
        if (in_flight[j][2])
          arrived[j] <= 1'b1;
        in_flight[j] <= {in_flight[j][1:0], request[j] & read_grant[column[j][1:0]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & step_start)
      assert (~|{in_flight[0], in_flight[1], in_flight[2]}) else $error("window moved with a read in flight");
  end

  // fetched words, three cycles after the grant
  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (in_flight[0][2] | in_flight[1][2] | in_flight[2][2]),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  for (genvar j = 0; j < 3; j++) begin : g_next
    logic [63:0] fetched;

    assign word_next[j] = fetched;

    always_ff @(posedge next_clk) begin
      if (in_flight[j][2])
        fetched <= read_data[64*column[j][1:0] +: 64];
    end
  end

  // window advance at step start, zeros outside the image
  assign shift = step_start & ((target_row == 6'd0) | target_row[0]);

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < 3; j++) begin
      word_low[j] <= (target_row == 6'd0) ? 64'd0 : word_high[j];
      word_high[j] <= need[j] ? word_next[j] : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start)
      odd_row <= target_row[0];
  end

  // tap pixel: rows r-1..r+1 are halves 0..2 on odd rows, 1..3 on even rows
  logic [1:0]  tap_row;
  logic [1:0]  tap_column;
  logic [1:0]  half;
  logic [63:0] tap_low;
  logic [63:0] tap_high;

  always_comb begin
    case (select_tap)
      4'd0: {tap_row, tap_column} = {2'd0, 2'd0};
      4'd1: {tap_row, tap_column} = {2'd0, 2'd1};
      4'd2: {tap_row, tap_column} = {2'd0, 2'd2};
      4'd3: {tap_row, tap_column} = {2'd1, 2'd0};
      4'd4: {tap_row, tap_column} = {2'd1, 2'd1};
      4'd5: {tap_row, tap_column} = {2'd1, 2'd2};
      4'd6: {tap_row, tap_column} = {2'd2, 2'd0};
      4'd7: {tap_row, tap_column} = {2'd2, 2'd1};
      default: {tap_row, tap_column} = {2'd2, 2'd2};
    endcase
    half = tap_row + {1'b0, ~odd_row};
    case (tap_column)
      2'd0: {tap_high, tap_low} = {word_high[0], word_low[0]};
      2'd1: {tap_high, tap_low} = {word_high[1], word_low[1]};
      default: {tap_high, tap_low} = {word_high[2], word_low[2]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      case (half)
        2'd0: pixel <= tap_low[31:0];
        2'd1: pixel <= tap_low[63:32];
        2'd2: pixel <= tap_high[31:0];
        default: pixel <= tap_high[63:32];
      endcase
    end
  end

  // features of the tap pixel
  logic [15:0] depth;
  logic [7:0]  intensity;
  logic [7:0]  tag;

  assign depth = pixel[15:0];
  assign intensity = pixel[23:16];
  assign tag = pixel[31:24];

  always_comb begin
    features = {{~tag[7], tag[6:0]},
                {~depth[15], depth[14:8]},
                {~intensity[7], intensity[6:0]},
                8'd64,
                {1'b0, tag[7:1]},
                {1'b0, intensity[7:1]},
                {1'b0, depth[8:2]},
                {1'b0, depth[15:9]}};
    if (depth == 16'd0)
      features = 64'd0;
  end

endmodule
