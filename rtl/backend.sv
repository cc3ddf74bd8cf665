module backend #(
  parameter int COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         px_tvalid,
  input  logic         px_tready,
  output logic [63:0]  px_tdata,
  output logic         px_tlast,
  input  logic [15:0]  cfg_col_scale,
  input  logic [15:0]  cfg_knn_cutoff,
  input  logic [4:0]   cfg_class_count,
  input  logic [879:0] cfg_quant,
  input  logic         run_start,
  output logic         be_idle,
  input  logic [18:0]  closed_seq,
  output logic [18:0]  freed_seq,
  input  logic         end_valid,
  input  logic [18:0]  end_count,
  output logic [3:0]   rd_valid,
  output logic [27:0]  rd_word,
  input  logic [3:0]   rd_ready,
  input  logic [255:0] rd_data,
  input  logic         wt_valid,
  input  logic         wt_write,
  input  logic [8:0]   wt_addr,
  input  logic [31:0]  wt_wdata,
  output logic         wt_done,
  output logic [31:0]  wt_rdata
);

  localparam int CYCLE_BITS = $clog2(256 / COLUMNS);
  localparam int CLASS_START = 3 * 9 * 8 / COLUMNS;

  logic pixel_sent_q;
  // wavefront
  logic        step_start;
  logic        in_step;
  logic [CYCLE_BITS-1:0] step_cycle;
  logic [3:0]  target_slot;
  logic [5:0]  target_row;
  logic        target_first;
  logic        target_last;
  logic        target_active;
  logic        target_closed;
  logic        window_ready;
  logic [7:0]  l1_address;
  logic        l2_active;
  logic [1:0]  l2_slot;
  logic [5:0]  l2_row;
  logic        l2_first;
  logic        l2_last;
  logic        l3_active;
  logic [1:0]  l3_slot;
  logic [5:0]  l3_row;
  logic        l3_first;
  logic        l3_last;
  logic        class_active;
  logic [16:0] class_seq;
  logic [5:0]  class_row;
  logic        knn_active;
  logic [16:0] knn_seq;
  logic [5:0]  knn_row;
  logic [15:0] knn_column;
  logic        knn_ready;
  logic        issue_valid;
  logic [5:0]  issue_word;
  logic [1:0]  issue_layer;
  logic [3:0]  issue_tap;
  logic [1:0]  issue_part;
  logic [4:0]  issue_group;
  logic        issue_first;
  logic        issue_last;

  // the port's late ready goes through a register before the pixel count
  always_ff @(posedge clk) begin
    if (rst)
      pixel_sent_q <= 1'b0;
    else
      pixel_sent_q <= px_tvalid & px_tready;
  end

  // the run's end reaches the back end through a register beside the sequencer: ring control lies
  // across the die, and its end count feeds every unit's run test; the copy is cleared with the run
  // start, as ring control clears its own, so the back end sees the ring's end one cycle late and never
  // an old run's end
  logic        end_valid_q;
  logic [18:0] end_count_q;

  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      end_valid_q <= 1'b0;
      end_count_q <= 19'd0;
    end else begin
      end_valid_q <= end_valid;
      end_count_q <= end_count;
    end
  end

  wavefront_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .run_start     (run_start),
    .cfg_col_scale (cfg_col_scale),
    .closed_seq    (closed_seq),
    .end_valid     (end_valid_q),
    .end_count     (end_count_q),
    .end_valid_next (end_valid),
    .end_count_next (end_count),
    .window_ready  (window_ready),
    .knn_ready     (knn_ready),
    .pixel_sent    (pixel_sent_q),
    .step_start    (step_start),
    .in_step       (in_step),
    .step_cycle    (step_cycle),
    .target_slot   (target_slot),
    .target_row    (target_row),
    .target_first  (target_first),
    .target_last   (target_last),
    .target_active (target_active),
    .target_closed (target_closed),
    .l1_address    (l1_address),
    .l2_active     (l2_active),
    .l2_slot       (l2_slot),
    .l2_row        (l2_row),
    .l2_first      (l2_first),
    .l2_last       (l2_last),
    .l3_active     (l3_active),
    .l3_slot       (l3_slot),
    .l3_row        (l3_row),
    .l3_first      (l3_first),
    .l3_last       (l3_last),
    .class_active  (class_active),
    .class_seq     (class_seq),
    .class_row     (class_row),
    .knn_active    (knn_active),
    .knn_seq       (knn_seq),
    .knn_row       (knn_row),
    .knn_column    (knn_column),
    .issue_valid   (issue_valid),
    .issue_word    (issue_word),
    .issue_layer   (issue_layer),
    .issue_tap     (issue_tap),
    .issue_part    (issue_part),
    .issue_group   (issue_group),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .freed_seq     (freed_seq),
    .be_idle       (be_idle)
  );

  // operand pipeline: tap select, then activation, then the array
  logic       select_valid;
  logic [1:0] select_layer;
  logic [3:0] select_tap;
  logic       operand_valid;
  logic [1:0] operand_layer;
  logic       multiply_valid;
  logic [4:0] select_group;
  logic [4:0] operand_group;
  logic [4:0] multiply_group;
  logic [1:0] select_part;
  logic [1:0] operand_part;
  logic [1:0] multiply_part;
  logic       select_first;
  logic       operand_first;
  logic       multiply_first;
  logic       select_last;
  logic       operand_last;
  logic       multiply_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      operand_valid <= 1'b0;
      multiply_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
      operand_valid <= select_valid;
      multiply_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_layer <= issue_layer;
    select_tap <= issue_tap;
    select_group <= issue_group;
    select_part <= issue_part;
    operand_part <= select_part;
    multiply_part <= operand_part;
    select_first <= issue_first;
    select_last <= issue_last;
    operand_layer <= select_layer;
    operand_group <= select_group;
    operand_first <= select_first;
    operand_last <= select_last;
    multiply_group <= operand_group;
    multiply_first <= operand_first;
    multiply_last <= operand_last;
  end

  // layer-1 window and ring reads
  logic [3:0]  window_request;
  logic [27:0] window_word;
  logic [3:0]  window_grant;
  logic [63:0] features;

  feature_window u_feature_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .step_start    (step_start),
    .target_slot   (target_slot),
    .target_row    (target_row),
    .target_first  (target_first),
    .target_last   (target_last),
    .target_active (target_active),
    .target_closed (target_closed),
    .window_ready  (window_ready),
    .read_request  (window_request),
    .read_word     (window_word),
    .read_grant    (window_grant),
    .read_data     (rd_data),
    .select_valid  (select_valid & (select_layer == 2'd0)),
    .select_tap    (select_tap),
    .features      (features)
  );

  // ring read arbitration, owner registered per bank
  logic [3:0]  knn_request;
  logic [27:0] knn_word;
  logic [3:0]  knn_grant;
  logic [3:0]  owner;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_valid[b] = owner[b] ? knn_request[b] : window_request[b];
      rd_word[7*b +: 7] = owner[b] ? knn_word[7*b +: 7] : window_word[7*b +: 7];
      knn_grant[b] = rd_ready[b] & owner[b] & knn_request[b];
      window_grant[b] = rd_ready[b] & ~owner[b] & window_request[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (owner[b])
          owner[b] <= ~(window_request[b] & (~knn_request[b] | rd_ready[b]));
        else
          owner[b] <= knn_request[b] & (~window_request[b] | rd_ready[b]);
      end
    end
  end

  // tiles
  logic        result_valid;
  logic [5:0]  result_channel;
  logic [7:0]  result_value;
  logic [55:0] collect;
  logic [63:0] completed;
  logic [63:0] layer3;
  logic        tile_a_read;
  logic [7:0]  tile_a_read_address;
  logic [63:0] tile_a_data;
  logic        tile_a_write;
  logic        tile_b_read;
  logic [7:0]  tile_b_read_address;
  logic [63:0] tile_b_data;
  logic        tile_b_write;
  logic [63:0] layer2_pixel;
  logic [63:0] layer3_pixel;

  assign completed = {result_value, collect};
  assign tile_a_write = result_valid & (result_channel == 6'd7);
  assign tile_b_write = result_valid & (result_channel == 6'd15);

  tile_window #(
    .CYCLE_BITS (CYCLE_BITS)
  ) u_window_a (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step_start   (step_start),
    .in_step      (in_step),
    .step_cycle   (step_cycle),
    .active       (l2_active),
    .slot         (l2_slot),
    .row          (l2_row),
    .first        (l2_first),
    .last         (l2_last),
    .read         (tile_a_read),
    .read_address (tile_a_read_address),
    .read_data    (tile_a_data),
    .select_valid (select_valid & (select_layer == 2'd1)),
    .select_tap   (select_tap),
    .pixel        (layer2_pixel)
  );

  tile_ram u_tile_a (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read       (tile_a_read & ~tile_a_write),
    .write      (tile_a_write),
    .address    (tile_a_write ? l1_address : tile_a_read_address),
    .write_data (completed),
    .read_data  (tile_a_data)
  );

  tile_window #(
    .CYCLE_BITS (CYCLE_BITS)
  ) u_window_b (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step_start   (step_start),
    .in_step      (in_step),
    .step_cycle   (step_cycle),
    .active       (l3_active),
    .slot         (l3_slot),
    .row          (l3_row),
    .first        (l3_first),
    .last         (l3_last),
    .read         (tile_b_read),
    .read_address (tile_b_read_address),
    .read_data    (tile_b_data),
    .select_valid (select_valid & (select_layer == 2'd2)),
    .select_tap   (select_tap),
    .pixel        (layer3_pixel)
  );

  tile_ram u_tile_b (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read       (tile_b_read & ~tile_b_write),
    .write      (tile_b_write),
    .address    (tile_b_write ? {l2_slot, l2_row} : tile_b_read_address),
    .write_data (completed),
    .read_data  (tile_b_data)
  );

  // a tile write takes the port, so no read may fall in its cycle
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(tile_a_read & tile_a_write)) else $error("tile A read lost to a write");
      assert (~(tile_b_read & tile_b_write)) else $error("tile B read lost to a write");
    end
  end

  // requantised channels collect into one pixel word
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 7; channel++)
      if (result_valid & (result_channel[2:0] == 3'(channel)))
        collect[8*channel +: 8] <= result_value;
  end

  always_ff @(posedge clk) begin
    if (result_valid & (result_channel == 6'd23))
      layer3 <= completed;
  end

  // activations, registered in each column of the array
  logic [63:0] activation;

  always_comb begin
    case (operand_layer)
      2'd0: activation = features;
      2'd1: activation = layer2_pixel;
      2'd2: activation = layer3_pixel;
      default: activation = layer3;
    endcase
  end

  // weights and array
  logic [255:0]          weights;
  logic [64*COLUMNS-1:0] column_weights;
  logic                  sums_done;
  logic [4:0]            sums_group;
  logic [32*COLUMNS-1:0] sums;

  weight_ram u_weights (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read         (issue_valid),
    .read_address (issue_word),
    .read_data    (weights),
    .wt_valid     (wt_valid),
    .wt_write     (wt_write),
    .wt_addr      (wt_addr),
    .wt_wdata     (wt_wdata),
    .wt_done      (wt_done),
    .wt_rdata     (wt_rdata)
  );

  // the outputs of one issue lie in one part of the weight word
  assign column_weights = weights[64*COLUMNS*multiply_part +: 64*COLUMNS];

  conv_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load       (operand_valid),
    .valid      (multiply_valid),
    .first      (multiply_first),
    .last       (multiply_last),
    .group      (multiply_group),
    .activation (activation),
    .weights    (column_weights),
    .done       (sums_done),
    .done_group (sums_group),
    .sums       (sums)
  );

  requantizer #(
    .COLUMNS (COLUMNS)
  ) u_requantizer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push           (sums_done),
    .push_group     (sums_group),
    .push_sums      (sums),
    .cfg_quant      (cfg_quant),
    .result_valid   (result_valid),
    .result_channel (result_channel),
    .result_value   (result_value)
  );

  // class scores
  logic        label_valid;
  logic [16:0] label_seq;
  logic [5:0]  label_row;
  logic [3:0]  label_value;

  argmax u_argmax (
    .clk             (clk),
    .rst             (rst),
    .cfg_class_count (cfg_class_count),
    .capture         (in_step & (step_cycle == CYCLE_BITS'(CLASS_START)) & class_active),
    .capture_seq     (class_seq),
    .capture_row     (class_row),
    .score_valid     (result_valid & (result_channel >= 6'd24)),
    .score_index     (4'(result_channel - 6'd24)),
    .score           (result_value),
    .label_valid     (label_valid),
    .label_seq       (label_seq),
    .label_row       (label_row),
    .label_value     (label_value)
  );

  knn_unit u_knn (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .cfg_col_scale  (cfg_col_scale),
    .cfg_knn_cutoff (cfg_knn_cutoff),
    .label_valid    (label_valid),
    .label_seq      (label_seq),
    .label_row      (label_row),
    .label_value    (label_value),
    .step_start     (step_start),
    .step_active    (knn_active),
    .step_seq       (knn_seq),
    .step_row       (knn_row),
    .step_column    (knn_column),
    .knn_ready      (knn_ready),
    .rd_request     (knn_request),
    .rd_word        (knn_word),
    .rd_grant       (knn_grant),
    .rd_data        (rd_data),
    .px_tvalid      (px_tvalid),
    .px_tready      (px_tready),
    .px_tdata       (px_tdata),
    .px_tlast       (px_tlast)
  );

endmodule
