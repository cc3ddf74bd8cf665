module requantizer #(
  parameter int COLUMNS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [4:0]            push_group,
  input  logic [32*COLUMNS-1:0] push_sums,
  input  logic [879:0]          cfg_quant,
  output logic                  result_valid,
  output logic [5:0]            result_channel,
  output logic [7:0]            result_value
);

  // the class groups arrive one a cycle and leave one every COLUMNS cycles
  localparam int DEPTH = 16 / COLUMNS + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ELEMENT_BITS = COLUMNS > 1 ? $clog2(COLUMNS) : 1;

  logic [32*COLUMNS-1:0]   entry_sums [DEPTH];
  logic [4:0]              entry_group [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ELEMENT_BITS-1:0] element;
  logic [POINTER_BITS:0]   count;
  logic                    pop;
  logic                    pop_last;
  logic [5:0]              pop_channel;

  // group buffer, one whole group per push
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [32*COLUMNS-1:0] held_sums;
    logic [4:0]            held_group;

    assign entry_sums[e] = held_sums;
    assign entry_group[e] = held_group;

    always_ff @(posedge entry_clk) begin
      held_sums <= push_sums;
      held_group <= push_group;
    end
  end

  assign pop = count != '0;
  assign pop_last = pop & (element == ELEMENT_BITS'(COLUMNS - 1));
  assign pop_channel = 6'(entry_group[read_pointer] * COLUMNS) + 6'(element);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      element <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        element <= pop_last ? '0 : element + 1'b1;
      if (pop_last)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop_last);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & push)
      assert ((count != (POINTER_BITS + 1)'(DEPTH)) | pop_last) else $error("requantiser group buffer overflow");
  end

  // stage 1: operand and channel parameters
  logic                valid_1;
  logic signed [31:0]  acc_1;
  logic [5:0]          channel_1;
  logic [15:0]         scale_1;
  logic [4:0]          shift_1;
  logic                relu_1;

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      acc_1 <= entry_sums[read_pointer][32*element +: 32];
      channel_1 <= pop_channel;
      {relu_1, shift_1, scale_1} <= cfg_quant[22*pop_channel +: 22];
    end
  end

  // stage 2: four 32x4 partial products
  logic                valid_2;
  logic signed [36:0]  nibble_2 [4];
  logic [5:0]          channel_2;
  logic [4:0]          shift_2;
  logic                relu_2;

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      for (int n = 0; n < 4; n++)
        nibble_2[n] <= acc_1 * $signed({1'b0, scale_1[4*n +: 4]});
      channel_2 <= channel_1;
      shift_2 <= shift_1;
      relu_2 <= relu_1;
    end
  end

  // stage 2b: two 32x8 partial products
  logic                valid_2b;
  logic signed [40:0]  low_2;
  logic signed [40:0]  high_2;
  logic [5:0]          channel_2b;
  logic [4:0]          shift_2b;
  logic                relu_2b;

  always_ff @(posedge clk) begin
    if (rst)
      valid_2b <= 1'b0;
    else
      valid_2b <= valid_2;
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      low_2 <= 41'(nibble_2[0]) + (41'(nibble_2[1]) <<< 4);
      high_2 <= 41'(nibble_2[2]) + (41'(nibble_2[3]) <<< 4);
      channel_2b <= channel_2;
      shift_2b <= shift_2;
      relu_2b <= relu_2;
    end
  end

  // stage 3: full product
  logic                valid_3;
  logic signed [47:0]  product_3;
  logic [5:0]          channel_3;
  logic [4:0]          shift_3;
  logic                relu_3;

  always_ff @(posedge clk) begin
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2b;
  end

  always_ff @(posedge clk) begin
    if (valid_2b) begin
      product_3 <= 48'(low_2) + (48'(high_2) <<< 8);
      channel_3 <= channel_2b;
      shift_3 <= shift_2b;
      relu_3 <= relu_2b;
    end
  end

  // stage 4: coarse shift with one guard bit, sticky bits below the guard
  logic                valid_4;
  logic signed [48:0]  coarse_4;
  logic                sticky_4;
  logic [5:0]          channel_4;
  logic [2:0]          fine_4;
  logic                relu_4;
  logic [29:0]         below_guard;

  always_comb begin
    for (int i = 0; i < 30; i++)
      below_guard[i] = 5'(i + 2) <= shift_3;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      coarse_4 <= $signed({product_3, 1'b0}) >>> {shift_3[4:3], 3'd0};
      sticky_4 <= |(product_3[29:0] & below_guard);
      channel_4 <= channel_3;
      fine_4 <= shift_3[2:0];
      relu_4 <= relu_3;
    end
  end

  // stage 5: fine shift, round half to even, saturate, relu
  logic signed [48:0] fine;
  logic signed [47:0] quotient;
  logic               round_up;
  logic               above;
  logic               below;
  logic [7:0]         rounded;
  logic [7:0]         value;

  always_comb begin
    fine = coarse_4 >>> fine_4;
    quotient = fine[48:1];
    round_up = fine[0] & (sticky_4 | quotient[0]);
    above = ~quotient[47] & (|quotient[46:7]);
    below = quotient[47] & ~(&quotient[46:7]);
    rounded = quotient[7:0] + 8'(round_up);
    if (above | (round_up & (quotient[7:0] == 8'h7f) & ~below))
      value = 8'h7f;
    else if (below)
      value = 8'h80;
    else
      value = rounded;
    if (relu_4 & value[7])
      value = 8'h00;
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= valid_4;
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      result_channel <= channel_4;
      result_value <= value;
    end
  end

endmodule
