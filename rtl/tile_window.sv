module tile_window #(
  parameter int CYCLE_BITS = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step_start,
  input  logic        in_step,
  input  logic [CYCLE_BITS-1:0] step_cycle,
  input  logic        active,
  input  logic [1:0]  slot,
  input  logic [5:0]  row,
  input  logic        first,
  input  logic        last,
  output logic        read,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  input  logic        select_valid,
  input  logic [3:0]  select_tap,
  output logic [63:0] pixel
);

  // rows s-1, s, s+1 of each column c-1, c, c+1
  logic [191:0] window [3];
  logic [1:0]  read_column;
  logic        read_top;
  logic [1:0]  column_slot;
  logic [2:0]  returning;
  logic [1:0]  return_column [3];
  logic        return_top [3];
  logic [2:0]  in_image;
  logic        window_clk;

  // reads in cycles 0 to 5: row s+1, then row 0 on the first row of a column
  assign in_image = {~last, 1'b1, ~first};

  always_comb begin
    read_column = 2'd0;
    read_top = 1'b0;
    case (step_cycle)
      CYCLE_BITS'(0): read_column = 2'd0;
      CYCLE_BITS'(1): read_column = 2'd1;
      CYCLE_BITS'(2): read_column = 2'd2;
      CYCLE_BITS'(3): {read_top, read_column} = {1'b1, 2'd0};
      CYCLE_BITS'(4): {read_top, read_column} = {1'b1, 2'd1};
      default: {read_top, read_column} = {1'b1, 2'd2};
    endcase
    column_slot = slot + read_column - 2'd1;
    read = in_step & active & (step_cycle < CYCLE_BITS'(6)) & in_image[read_column] & (read_top ? (row == 6'd0) : (row != 6'd63));
    read_address = {column_slot, read_top ? 6'd0 : row + 6'd1};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= 3'd0;
    end else begin
      returning <= {returning[1:0], read};
    end
  end

  always_ff @(posedge clk) begin
    return_column[0] <= read_column;
    return_column[1] <= return_column[0];
    return_column[2] <= return_column[1];
    return_top[0] <= read_top;
    return_top[1] <= return_top[0];
    return_top[2] <= return_top[1];
  end

  // shift one row down at step start, then load the returning words
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((step_start & active) | returning[2]),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  for (genvar j = 0; j < 3; j++) begin : g_column
    logic        load;
    logic [63:0] rows [3];

    assign load = returning[2] & (return_column[2] == 2'(j));
    assign window[j] = {rows[2], rows[1], rows[0]};

    always_ff @(posedge window_clk) begin
      if (step_start & active) begin
        rows[0] <= (row == 6'd0) ? 64'd0 : rows[1];
        rows[1] <= (row == 6'd0) ? 64'd0 : rows[2];
        rows[2] <= 64'd0;
      end else if (load & return_top[2]) begin
        rows[1] <= read_data;
      end else if (load) begin
        rows[2] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      case (select_tap)
        4'd0: pixel <= window[0][63:0];
        4'd1: pixel <= window[1][63:0];
        4'd2: pixel <= window[2][63:0];
        4'd3: pixel <= window[0][127:64];
        4'd4: pixel <= window[1][127:64];
        4'd5: pixel <= window[2][127:64];
        4'd6: pixel <= window[0][191:128];
        4'd7: pixel <= window[1][191:128];
        default: pixel <= window[2][191:128];
      endcase
    end
  end

endmodule
