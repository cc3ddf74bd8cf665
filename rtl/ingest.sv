module ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pt_tvalid,
  output logic         pt_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  pt_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         pt_tlast,

  input  logic [15:0]  cfg_col_scale,
  input  logic [2:0]   cfg_close_dist,
  input  logic [383:0] cfg_row_table,

  input  logic         run_start,
  input  logic         run_stop,
  output logic         ing_accepting,
  output logic         ing_sync,
  output logic         ing_clearing,
  output logic         ing_quiet,
  output logic         ing_ring_full,
  output logic         cnt_admitted,
  output logic         cnt_no_return,
  output logic         cnt_late,
  output logic         cnt_revolution,

  output logic [18:0]  closed_seq,
  input  logic [18:0]  freed_seq,
  output logic         end_valid,
  output logic [18:0]  end_count,

  input  logic [3:0]   rd_valid,
  input  logic [27:0]  rd_word,
  output logic [3:0]   rd_ready,
  output logic [255:0] rd_data
);

  logic        take;
  logic        skid_in_ready;
  logic        port_handshake;
  logic        port_discard;
  logic        port_final;
  logic [56:0] skid_out_data;
  logic        skid_out_valid;
  logic        skid_out_ready;

  logic        p2_valid;
  logic        p2_advance;
  logic [15:0] p2_column;
  logic        p2_no_return;
  logic        p2_last;
  logic        p2_discard;
  logic        p2_final;
  logic        p3_valid;
  logic [5:0]  p3_row;
  logic [31:0] p3_pixel;

  logic        issue;
  logic [3:0]  issue_slot;
  logic [3:0]  reserve;
  logic [3:0]  clear_request;
  logic [6:0]  clear_address;
  logic        clear_grant;
  logic        zbuffer_busy;
  logic        pipe_busy;

  // I: port and skid buffer, the run state gates ready
  assign pt_tready      = skid_in_ready & take;
  assign port_handshake = pt_tvalid & pt_tready;

  skid_buffer #(
    .WIDTH (57)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (pt_tvalid & take),
    .in_ready  (skid_in_ready),
    .in_data   ({port_final, port_discard, pt_tlast, pt_tdata[53:0]}),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  // P1, P2 and the P3 payload
  projection u_projection (
    .clk            (clk),
    .rst            (rst),
    .cfg_row_table  (cfg_row_table),
    .cfg_col_scale  (cfg_col_scale),
    .in_valid       (skid_out_valid),
    .in_ready       (skid_out_ready),
    .in_azimuth     (skid_out_data[15:0]),
    .in_range       (skid_out_data[31:16]),
    .in_intensity   (skid_out_data[39:32]),
    .in_tag         (skid_out_data[47:40]),
    .in_beam        (skid_out_data[53:48]),
    .in_last        (skid_out_data[54]),
    .in_discard     (skid_out_data[55]),
    .in_final       (skid_out_data[56]),
    .p2_valid       (p2_valid),
    .p2_advance     (p2_advance),
    .p2_column      (p2_column),
    .p2_no_return   (p2_no_return),
    .p2_last        (p2_last),
    .p2_discard     (p2_discard),
    .p2_final       (p2_final),
    .p3_row         (p3_row),
    .p3_pixel       (p3_pixel)
  );

  ring_control u_ring (
    .clk            (clk),
    .rst            (rst),
    .cfg_col_scale  (cfg_col_scale),
    .cfg_close_dist (cfg_close_dist),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .take           (take),
    .port_handshake (port_handshake),
    .port_last      (pt_tlast),
    .port_discard   (port_discard),
    .port_final     (port_final),
    .p2_valid       (p2_valid),
    .p2_column      (p2_column),
    .p2_no_return   (p2_no_return),
    .p2_last        (p2_last),
    .p2_discard     (p2_discard),
    .p2_final       (p2_final),
    .p2_advance     (p2_advance),
    .p3_valid       (p3_valid),
    .issue          (issue),
    .issue_slot     (issue_slot),
    .reserve        (reserve),
    .clear_request  (clear_request),
    .clear_address  (clear_address),
    .clear_grant    (clear_grant),
    .pipe_busy      (pipe_busy),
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
    .end_count      (end_count)
  );

  // R, D, C and W
  zbuffer u_zbuf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue         (issue),
    .issue_bank    (issue_slot[1:0]),
    .issue_word    ({issue_slot[3:2], p3_row[5:1]}),
    .issue_half    (p3_row[0]),
    .issue_pixel   (p3_pixel),
    .reserve       (reserve),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .clear_request (clear_request),
    .clear_address (clear_address),
    .clear_grant   (clear_grant),
    .busy          (zbuffer_busy)
  );

  assign pipe_busy = skid_out_valid | p2_valid | p3_valid | zbuffer_busy;

endmodule
