module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;

  assign in_ready  = ~spare_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign main_load = out_ready | ~main_valid;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_load) begin
      main_valid  <= spare_valid | in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid & ~spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
    if (~main_load & ~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
