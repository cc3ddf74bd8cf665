module algoma_rip (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  input  logic        pt_tvalid,
  output logic        pt_tready,
  input  logic [63:0] pt_tdata,
  input  logic        pt_tlast,

  output logic        px_tvalid,
  input  logic        px_tready,
  output logic [63:0] px_tdata,
  output logic        px_tlast,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  localparam int COLUMNS = 2;

  logic core_rst;
  logic fab_rst;

  // reset synchronisers
  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst)
  );

  rst_sync u_fab_rst (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (fab_rst)
  );

  // configuration and status
  logic [15:0]  cfg_col_scale;
  logic [2:0]   cfg_close_dist;
  logic [15:0]  cfg_knn_cutoff;
  logic [4:0]   cfg_class_count;
  logic [383:0] cfg_row_table;
  logic [879:0] cfg_quant;
  logic         run_start;
  logic         run_stop;
  logic         ing_accepting;
  logic         ing_sync;
  logic         ing_clearing;
  logic         ing_quiet;
  logic         ing_ring_full;
  logic         be_idle;
  logic         cnt_admitted;
  logic         cnt_no_return;
  logic         cnt_late;
  logic         cnt_revolution;
  logic         cnt_pixel;

  // ring to back end
  logic [18:0]  closed_seq;
  logic [18:0]  freed_seq;
  logic         end_valid;
  logic [18:0]  end_count;
  logic [3:0]   rd_valid;
  logic [27:0]  rd_word;
  logic [3:0]   rd_ready;
  logic [255:0] rd_data;

  // weight memory access
  logic         wt_valid;
  logic         wt_write;
  logic [8:0]   wt_addr;
  logic [31:0]  wt_wdata;
  logic         wt_done;
  logic [31:0]  wt_rdata;

  logic         pt_tready_int;
  logic         px_tvalid_int;

  ingest u_ingest (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready_int),
    .pt_tdata       (pt_tdata),
    .pt_tlast       (pt_tlast),
    .cfg_col_scale  (cfg_col_scale),
    .cfg_close_dist (cfg_close_dist),
    .cfg_row_table  (cfg_row_table),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .ing_accepting  (ing_accepting),
    .ing_sync       (ing_sync),
    .ing_clearing   (ing_clearing),
    .ing_quiet      (ing_quiet),
    .ing_ring_full  (ing_ring_full),
    .cnt_admitted   (cnt_admitted),
    .cnt_no_return  (cnt_no_return),
    .cnt_late       (cnt_late),
    .cnt_revolution (cnt_revolution),
    .closed_seq     (closed_seq),
    .freed_seq      (freed_seq),
    .end_valid      (end_valid),
    .end_count      (end_count),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data)
  );

  backend #(
    .COLUMNS (COLUMNS)
  ) u_backend (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .px_tvalid       (px_tvalid_int),
    .px_tready       (px_tready),
    .px_tdata        (px_tdata),
    .px_tlast        (px_tlast),
    .cfg_col_scale   (cfg_col_scale),
    .cfg_knn_cutoff  (cfg_knn_cutoff),
    .cfg_class_count (cfg_class_count),
    .cfg_quant       (cfg_quant),
    .run_start       (run_start),
    .be_idle         (be_idle),
    .closed_seq      (closed_seq),
    .freed_seq       (freed_seq),
    .end_valid       (end_valid),
    .end_count       (end_count),
    .rd_valid        (rd_valid),
    .rd_word         (rd_word),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .wt_valid        (wt_valid),
    .wt_write        (wt_write),
    .wt_addr         (wt_addr),
    .wt_wdata        (wt_wdata),
    .wt_done         (wt_done),
    .wt_rdata        (wt_rdata)
  );

  control u_control (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .cfg_col_scale   (cfg_col_scale),
    .cfg_close_dist  (cfg_close_dist),
    .cfg_knn_cutoff  (cfg_knn_cutoff),
    .cfg_class_count (cfg_class_count),
    .cfg_row_table   (cfg_row_table),
    .cfg_quant       (cfg_quant),
    .run_start       (run_start),
    .run_stop        (run_stop),
    .ing_accepting   (ing_accepting),
    .ing_sync        (ing_sync),
    .ing_clearing    (ing_clearing),
    .ing_quiet       (ing_quiet),
    .ing_ring_full   (ing_ring_full),
    .be_idle         (be_idle),
    .cnt_admitted    (cnt_admitted),
    .cnt_no_return   (cnt_no_return),
    .cnt_late        (cnt_late),
    .cnt_revolution  (cnt_revolution),
    .cnt_pixel       (cnt_pixel),
    .wt_valid        (wt_valid),
    .wt_write        (wt_write),
    .wt_addr         (wt_addr),
    .wt_wdata        (wt_wdata),
    .wt_done         (wt_done),
    .wt_rdata        (wt_rdata)
  );

  // stream port gates
  assign pt_tready = pt_tready_int & ~core_rst;
  assign px_tvalid = px_tvalid_int & ~core_rst;

  // the pixel count takes the port's late ready through a register
  always_ff @(posedge core_clk) begin
    if (core_rst)
      cnt_pixel <= 1'b0;
    else
      cnt_pixel <= px_tvalid & px_tready;
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
