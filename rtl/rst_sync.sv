module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // no clear on either flop, so assertion is synchronised as well
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  assign rst_out = scan_mode ? ~rst_n_in : ~stage2_n;

endmodule
