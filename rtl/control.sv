module control (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic [15:0]  cfg_col_scale,
  output logic [2:0]   cfg_close_dist,
  output logic [15:0]  cfg_knn_cutoff,
  output logic [4:0]   cfg_class_count,
  output logic [383:0] cfg_row_table,
  output logic [879:0] cfg_quant,

  output logic         run_start,
  output logic         run_stop,
  input  logic         ing_accepting,
  input  logic         ing_sync,
  input  logic         ing_clearing,
  input  logic         ing_quiet,
  input  logic         ing_ring_full,
  input  logic         be_idle,
  input  logic         cnt_admitted,
  input  logic         cnt_no_return,
  input  logic         cnt_late,
  input  logic         cnt_revolution,
  input  logic         cnt_pixel,

  output logic         wt_valid,
  output logic         wt_write,
  output logic [8:0]   wt_addr,
  output logic [31:0]  wt_wdata,
  input  logic         wt_done,
  input  logic [31:0]  wt_rdata
);

  logic        xfer_start;
  logic        xfer_write;
  logic [9:0]  xfer_address;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic        xfer_error;
  logic [31:0] xfer_rdata;

  logic        req;
  logic        req_tag;
  logic        req_write;
  logic [9:0]  req_address;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_tag;
  logic        ack_error;
  logic [31:0] ack_rdata;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // fabric domain
  ahb_subordinate u_ahb (
    .clk           (fab_clk),
    .rst           (fab_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .xfer_start    (xfer_start),
    .xfer_write    (xfer_write),
    .xfer_address  (xfer_address),
    .xfer_wdata    (xfer_wdata),
    .xfer_done     (xfer_done),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata)
  );

  bridge_fabric u_bridge_fabric (
    .clk          (fab_clk),
    .rst          (fab_rst),
    .xfer_start   (xfer_start),
    .xfer_write   (xfer_write),
    .xfer_address (xfer_address),
    .xfer_wdata   (xfer_wdata),
    .xfer_done    (xfer_done),
    .xfer_error   (xfer_error),
    .xfer_rdata   (xfer_rdata),
    .req          (req),
    .req_tag      (req_tag),
    .req_write    (req_write),
    .req_address  (req_address),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_tag      (ack_tag),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .core_rst     (core_rst)
  );

  // core domain
  bridge_core u_bridge_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .req            (req),
    .req_tag        (req_tag),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_tag        (ack_tag),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  control_registers u_registers (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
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

endmodule
