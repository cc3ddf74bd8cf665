module tile_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic        input_clk;
  logic        output_clk;

  // macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q <= write;
      read_q <= enable_q & ~write_q;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // macro output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
