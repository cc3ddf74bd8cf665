module ring_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_half
);

  logic        read_enable_reg;
  logic [6:0]  read_address_reg;
  logic        read_done;
  logic [63:0] macro_data;
  logic        write_enable_reg;
  logic [6:0]  write_address_reg;
  logic [63:0] write_data_reg;
  logic [1:0]  write_half_reg;
  logic        write_clk;
  logic        read_clk;

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_reg  <= 1'b0;
      read_done        <= 1'b0;
      write_enable_reg <= 1'b0;
    end else begin
      read_enable_reg  <= read_enable;
      read_done        <= read_enable_reg;
      write_enable_reg <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_reg <= read_address;
  end

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_reg <= write_address;
    write_data_reg    <= write_data;
    write_half_reg    <= write_half;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable_reg),
    .raddr_in  (read_address_reg),
    .rdata_out (macro_data),
    .wen_in    (write_enable_reg),
    .waddr_in  (write_address_reg),
    .wdata_in  (write_data_reg),
    .wmask_in  ({{32{write_half_reg[1]}}, {32{write_half_reg[0]}}})
  );

  // read data beside the macro
  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
