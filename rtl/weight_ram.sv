module weight_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         wt_valid,
  input  logic         wt_write,
  input  logic [8:0]   wt_addr,
  input  logic [31:0]  wt_wdata,
  output logic         wt_done,
  output logic [31:0]  wt_rdata
);

  logic         enable_q;
  logic         write_q;
  logic         read_q;
  logic [5:0]   address_q;
  logic [255:0] write_data_q;
  logic [255:0] macro_data;
  logic         input_clk;
  logic         output_clk;
  logic         port_busy;
  logic [2:0]   port_phase;
  logic         port_read;
  logic         port_write;
  logic         port_merge;
  logic [255:0] merged;
  logic [31:0]  selected;

  // bus access sequence: read, wait for the word, merge and write back
  assign port_read = wt_valid & ~port_busy;
  assign port_merge = port_busy & (port_phase == 3'd3);
  assign port_write = port_merge & wt_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_busy <= 1'b0;
      port_phase <= 3'd0;
      wt_done <= 1'b0;
    end else begin
      wt_done <= port_merge;
      if (port_read) begin
        port_busy <= 1'b1;
        port_phase <= 3'd1;
      end else if (port_busy) begin
        port_phase <= port_phase + 3'd1;
        if (port_phase == 3'd5)
          port_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    merged = read_data;
    for (int word = 0; word < 8; word++)
      if (wt_addr[2:0] == 3'(word))
        merged[32*word +: 32] = wt_wdata;
    selected = read_data[32*wt_addr[2:0] +: 32];
  end

  always_ff @(posedge clk) begin
    if (port_merge & ~wt_write)
      wt_rdata <= selected;
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= read | port_read | port_write;
      write_q <= port_write;
      read_q <= enable_q & ~write_q;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (read | port_read | port_write),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (port_busy | port_read)
      address_q <= wt_addr[8:3];
    else
      address_q <= read_address;
    write_data_q <= merged;
  end

  fakeram7_64x256 u_macro (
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
