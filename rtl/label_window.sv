module label_window (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       label_valid,
  input  logic [2:0] label_slot,
  input  logic [5:0] label_row,
  input  logic [3:0] label_value,
  input  logic [2:0] read_slot,
  input  logic [5:0] read_row,
  output logic [3:0] read_label
);

  // write port
  logic       write_valid;
  logic [2:0] write_slot;
  logic [5:0] write_row;
  logic [3:0] write_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= label_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= label_slot;
    write_row <= label_row;
    write_value <= label_value;
  end

  // one gated column per sequence slot
  logic [7:0][3:0] row_label;

  for (genvar slot = 0; slot < 8; slot++) begin : g_column
    logic       column_clk;
    logic [3:0] labels [64];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_slot == 3'(slot)),
      .test_enable (scan_en),
      .gclk        (column_clk)
    );

    always_ff @(posedge column_clk) begin
      labels[write_row] <= write_value;
    end

    assign row_label[slot] = labels[read_row];
  end

  // read in two stages, row then slot
  logic [7:0][3:0] picked;
  logic [2:0]      picked_slot;

  always_ff @(posedge clk) begin
    picked <= row_label;
    picked_slot <= read_slot;
    read_label <= picked[picked_slot];
  end

endmodule
